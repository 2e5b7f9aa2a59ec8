set period 833.3
# The top's side of each port group and direction, in ps; the slice has the period less this and the
# uncertainty. Each level's use of a group at release 1.3 is kept, and what the two leave of the period
# less uncertainty is split evenly between them, to 5 ps (specification, Port budgets). The scan ports
# keep the top's own scan budget.
set budgets {
    rst_n_in 455
    req_in 520
    req_out 445
    rsp_out 560
    spill_in 440
    spill_out 440
    spill_data_valid_out 590
    fill_in 495
    bin_in 470
    bin_out 365
    scan_in 400
    scan_out 400
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# functional mode holds scan shifting and the clock gate bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset register at the port
set_input_delay {*}$outside -max [dict get $budgets rst_n_in] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# requests from the distributor
set requests [get_ports {req_valid req_kind* req_tile* req_coverage* req_zmin* req_zmax* req_func* req_tag*}]
set_input_delay {*}$outside -max [dict get $budgets req_in] $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max [dict get $budgets req_out] [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# responses to the merge
set responses [get_ports {rsp_valid rsp_kind* rsp_tile* rsp_mask* rsp_zmin* rsp_func* rsp_tag*}]
set_output_delay {*}$outside -max [dict get $budgets rsp_out] $responses
set_output_delay {*}$outside -min 0 $responses

# spill and fill words
set spill_in [get_ports {spill_valid spill_addr*}]
set_input_delay {*}$outside -max [dict get $budgets spill_in] $spill_in
set_input_delay {*}$outside -min 0 $spill_in
set fill_in [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$outside -max [dict get $budgets fill_in] $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set words_out [get_ports {spill_data_valid spill_data*}]
set_output_delay {*}$outside -max [dict get $budgets spill_out] $words_out
set_output_delay {*}$outside -max [dict get $budgets spill_data_valid_out] [get_ports spill_data_valid]
set_output_delay {*}$outside -min 0 $words_out

# bin switch
set bin_in [get_ports {bin_clear bin_clear_lo* bin_clear_hi* bin_cull_enable}]
set_input_delay {*}$outside -max [dict get $budgets bin_in] $bin_in
set_input_delay {*}$outside -min 0 $bin_in
set_output_delay {*}$outside -max [dict get $budgets bin_out] [get_ports bin_busy]
set_output_delay {*}$outside -min 0 [get_ports bin_busy]

# scan chain ends
set_input_delay {*}$outside -max [dict get $budgets scan_in] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [dict get $budgets scan_out] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
