s/^\( *\)shd_valid_reg <= 1.b0;/\1shd_valid_reg <= shd_data[0];/
