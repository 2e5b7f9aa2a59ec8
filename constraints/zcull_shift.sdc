set period 10000
set budget 4000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name axi_clk -period $period [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# shift mode holds every scan multiplexer on its scan input, every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# every input's minimum delay is 0, the specification's limit, as in the functional mode

# tester on the core clock
set core_in [get_ports {rst_n scan_in* ras_valid ras_data* shd_ready mem_req_ready mem_rsp_valid mem_rsp_data*}]
set_input_delay {*}$core -max $budget $core_in
# minimum 0 (the specification's limit): the tester and the neighbouring units change an input no
# earlier than the reference register's clock arrival; a kit flip-flop would give 21 ps more, not counted on
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {scan_out* ras_ready shd_valid shd_data* mem_req_valid mem_req_write mem_req_addr* mem_req_len* mem_req_data* mem_rsp_ready}]
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# tester on the register interface clock
set axi_in [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$axi -max $budget $axi_in
# minimum 0 (the specification's limit), as for the core clock's inputs
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$axi -max $budget $axi_out
set_output_delay {*}$axi -min 0 $axi_out
