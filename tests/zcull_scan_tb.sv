`timescale 1ns / 1ps

module zcull_scan_tb;

  localparam int CHAINS = 20;
  localparam int SHIFTS = 2600;
  localparam int LONGEST = 2000;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  zcull dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_clk(clk),
    .axi_rst_n(1'b1),
    .ras_valid(1'b0),
    .ras_ready(),
    .ras_data(128'd0),
    .shd_valid(),
    .shd_ready(1'b0),
    .shd_data(),
    .mem_req_valid(),
    .mem_req_ready(1'b0),
    .mem_req_write(),
    .mem_req_addr(),
    .mem_req_len(),
    .mem_req_data(),
    .mem_rsp_valid(1'b0),
    .mem_rsp_ready(),
    .mem_rsp_data(256'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift together at 100 MHz
  always #5 clk = ~clk;

  zcull_scan_judge #(.CHAINS(CHAINS), .SHIFTS(SHIFTS), .LONGEST(LONGEST)) judge (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
