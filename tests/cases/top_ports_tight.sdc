# 300 ps for the top's side of every slice port group, less than the top's paths take on several
set budgets {
    rst_n_in 300
    req_in 300
    req_out 300
    rsp_out 300
    spill_in 300
    spill_out 300
    spill_data_valid_out 300
    fill_in 300
    bin_in 300
    bin_out 300
    scan_in 300
    scan_out 300
}
