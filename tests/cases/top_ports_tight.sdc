# budgets for the top's side of each slice port that are shorter than the top's paths to and from the
# slices take, so the top's port report must fail on them
set budgets {rst_n_in 300 req_in 300 req_out 300 rsp_out 300 spill_in 300 spill_out 300 spill_data_valid_out 300 fill_in 300 bin_in 300 bin_out 300 scan_in 300 scan_out 300}
