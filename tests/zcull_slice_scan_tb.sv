`timescale 1ns / 1ps

module zcull_slice_scan_tb;

  localparam int CHAINS = 4;
  localparam int SHIFTS = 1500;
  localparam int LONGEST = 1000;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  zcull_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(),
    .req_kind(2'd0),
    .req_tile(7'd0),
    .req_coverage(64'd0),
    .req_zmin(16'd0),
    .req_zmax(16'd0),
    .req_func(3'd0),
    .req_tag(18'd0),
    .rsp_valid(),
    .rsp_kind(),
    .rsp_tile(),
    .rsp_mask(),
    .rsp_zmin(),
    .rsp_func(),
    .rsp_tag(),
    .spill_valid(1'b0),
    .spill_addr(9'd0),
    .spill_data_valid(),
    .spill_data(),
    .fill_valid(1'b0),
    .fill_addr(9'd0),
    .fill_data(64'd0),
    .bin_clear(1'b0),
    .bin_clear_lo(16'd0),
    .bin_clear_hi(16'd0),
    .bin_cull_enable(1'b0),
    .bin_busy()
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  zcull_scan_judge #(.CHAINS(CHAINS), .SHIFTS(SHIFTS), .LONGEST(LONGEST)) judge (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
