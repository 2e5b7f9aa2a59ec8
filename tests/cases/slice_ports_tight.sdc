source constraints/zcull_slice_func.sdc

# a budget for the top's side of each slice port that leaves the slice less than its paths take
set budgets {rst_n_in 560 req_in 560 req_out 560 rsp_out 560 spill_in 560 spill_out 560 spill_data_valid_out 560 fill_in 560 bin_in 560 bin_out 560 scan_in 560 scan_out 560}
