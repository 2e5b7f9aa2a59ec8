set period 833.3

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name axi_clk -period [expr {2 * $period}] [get_ports axi_clk]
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

# functional mode holds scan shifting and the reset and clock gate bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Every input's minimum delay is 0, the specification's limit: a sender may change an input at the
# reference register's clock arrival. A sender's flip-flop of the kit gives at least 21 ps more
# (DFFHQNx1 SLVT at FF, CLK to QN 22.3 ps at the least slew and load, early derate 0.95), which the
# unit does not count on.

# resets are asserted asynchronously and reach only the first synchronizer stage here
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# no hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports rst_n]
# the register interface reset is asynchronous as well
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports axi_rst_n]
# no hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports axi_rst_n]

# rasterizer
set ras_in [get_ports {ras_valid ras_data*}]
set_input_delay {*}$core -max 400 $ras_in
# minimum 0 (limit): the rasterizer's flip-flops change no earlier than the reference arrival
set_input_delay {*}$core -min 0 $ras_in
set_output_delay {*}$core -max 400 [get_ports ras_ready]
set_output_delay {*}$core -min 0 [get_ports ras_ready]

# shader launch
set_input_delay {*}$core -max 445 [get_ports shd_ready]
# minimum 0 (limit): shader launch's ready flip-flop changes no earlier than the reference arrival
set_input_delay {*}$core -min 0 [get_ports shd_ready]
set shd_out [get_ports {shd_valid shd_data*}]
set_output_delay {*}$core -max 445 $shd_out
set_output_delay {*}$core -min 0 $shd_out

# memory stream
set mem_in [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data*}]
set_input_delay {*}$core -max 485 $mem_in
# minimum 0 (limit): the fabric's flip-flops change no earlier than the reference arrival
set_input_delay {*}$core -min 0 $mem_in
set mem_out [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_len* mem_req_data* mem_rsp_ready}]
set_output_delay {*}$core -max 485 $mem_out
set_output_delay {*}$core -min 0 $mem_out

# register interface
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$axi -max 710 $axi_in
# minimum 0 (limit): the register master's flip-flops change no earlier than the reference arrival
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$axi -max 710 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# scan chain ends
set_input_delay {*}$core -max 400 [get_ports scan_in*]
# minimum 0 (limit): a scan input may come from a pad, with no bound above 0
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
