s/^\( *\)shd_valid <= 1.b0;/\1shd_valid <= shd_data[0];/
