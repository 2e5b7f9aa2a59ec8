`timescale 1ns / 1ps

module zcull_reset_x_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         ras_valid = 1'b0;
  logic         ras_ready;
  logic [127:0] ras_data = 'x;
  logic         shd_valid;
  logic         shd_ready = 1'b0;
  logic [111:0] shd_data;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
  logic         mem_req_write;
  logic [31:0]  mem_req_addr;
  logic [3:0]   mem_req_len;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data = 'x;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  zcull dut (.*);

  always #0.4444 clk = ~clk;

  // axi_clk rises on every second rising edge of clk
  always @(posedge clk) axi_clk <= ~axi_clk;

  // control outputs that must be known once both resets have acted
  function automatic logic [9:0] controls();
    return {ras_ready, shd_valid, mem_req_valid, mem_rsp_ready, axi_awready, axi_wready,
            axi_bvalid, axi_arready, axi_rvalid, mem_req_write & mem_req_valid};
  endfunction

  int unknown = 0;

  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // the slices clear their tiles after reset; watch the whole clear and a while after it
    repeat (400) begin
      @(negedge clk);
      if ($isunknown(controls())) begin
        unknown++;
        if (unknown <= 10) $display("unknown control output at %0t: %b", $time, controls());
      end
    end

    // data inputs stay unknown; an idle unit must keep every control output known
    if (unknown != 0) begin
      $error("%0d cycles with an unknown control output after reset", unknown);
    end else begin
      $display("no control output is unknown after reset");
    end
    $finish;
  end

endmodule
