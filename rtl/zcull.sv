module zcull (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // rasterizer
  input  logic         ras_valid,
  output logic         ras_ready,
  input  logic [127:0] ras_data,

  // shader launch
  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [111:0] shd_data,

  // memory stream
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [31:0]  mem_req_addr,
  output logic [3:0]   mem_req_len,
  output logic [255:0] mem_req_data,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  import zcull_pkg::*;

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic synced_reset_n;
  logic slice_reset_n;
  logic slice_port_reset_n;

  zcull_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_n(synced_reset_n)
  );

  zcull_reset_sync u_axi_reset (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .test_mode(test_mode),
    .reset_n(axi_reset_n)
  );

  // the top's reset lasts until the slices' port registers leave reset, so that no response sent
  // before a slice's reset reaches the top after its own; test mode keeps the pin's direct control
  always_ff @(posedge clk) begin
    slice_reset_n <= synced_reset_n;
    slice_port_reset_n <= slice_reset_n;
  end

  assign core_reset_n = synced_reset_n && (test_mode || slice_reset_n && slice_port_reset_n);

  // Handshake outputs are gated by the synchronized reset, which falls one edge before the registers
  // behind them clear. No transfer then completes at that edge, and in test mode the pin gates them.
  assign ras_ready = ras_ready_reg && synced_reset_n;
  assign shd_valid = shd_valid_reg && synced_reset_n;

  // slice connections
  logic [3:0]       slice_req_ready;
  logic [3:0]       slice_busy;
  logic [3:0]       request_valid;
  logic [1:0]       request_kind;
  logic [6:0]       request_tile;
  logic [63:0]      request_coverage;
  logic [15:0]      request_zmin;
  logic [15:0]      request_zmax;
  logic [2:0]       request_func;
  logic [17:0]      request_tag;
  logic [3:0]       response_valid;
  logic [3:0][1:0]  response_kind;
  logic [3:0][6:0]  response_tile;
  logic [3:0][63:0] response_mask;
  logic [3:0][15:0] response_zmin;
  logic [3:0][2:0]  response_func;
  logic [3:0][17:0] response_tag;
  logic [3:0]       spill_valid;
  logic [3:0][8:0]  spill_addr;
  logic [3:0]       spill_data_valid;
  logic [3:0][63:0] spill_data;
  logic [3:0]       fill_valid;
  logic [3:0][8:0]  fill_addr;
  logic [3:0][63:0] fill_data;
  logic             bin_clear;
  logic [15:0]      bin_clear_lo;
  logic [15:0]      bin_clear_hi;
  logic             bin_cull_enable;

  // unit connections
  logic         in_valid;
  logic [127:0] in_data;
  logic         ras_ready_reg;
  logic         input_almost_full;
  logic         input_empty;
  logic         distributor_empty;
  logic         input_head_valid;
  logic [127:0] input_head_data;
  logic         input_pop;
  logic [3:0]   busy_copy;
  logic         core_ready;
  logic         merge_empty;
  logic [2:0]   merge_drops;
  logic [2:0]   dropped;
  logic         merge_push;
  logic [111:0] merge_data;
  logic         push_valid;
  logic [111:0] push_data;
  logic         push_clock;
  logic         output_head_valid;
  logic [111:0] output_head_data;
  logic         output_pop;
  logic         shd_valid_reg;
  logic         skid_valid;
  logic [111:0] skid_data;
  logic         switch_start;
  logic [11:0]  switch_bin;
  logic         switch_spill;
  logic         switch_fill;
  logic [17:0]  switch_tag;
  logic         switch_done;
  logic         engine_busy;
  logic         config_valid;
  logic [26:0]  config_base;
  logic [15:0]  config_clear_lo;
  logic [15:0]  config_clear_hi;
  logic         config_cull_enable;
  logic         held_valid;
  logic [11:0]  held_bin;

  // input register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
      ras_ready_reg <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      in_valid <= ras_valid && ras_ready_reg;
      ras_ready_reg <= core_ready && busy_copy == 4'd0 && !input_almost_full;
      core_ready <= core_ready || slice_req_ready == 4'hF;
    end
  end

  // data registers load without the other side's valid or ready, which only qualify them
  always_ff @(posedge clk) begin
    if (ras_ready_reg) begin
      in_data <= ras_data;
    end
  end

  // input queue
  zcull_queue #(
    .WIDTH(IN_WIDTH)
  ) u_input_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .push_valid(in_valid),
    .push_data(in_data),
    .head_valid(input_head_valid),
    .head_data(input_head_data),
    .head_pop(input_pop),
    .almost_full(input_almost_full),
    .empty(input_empty)
  );

  // distributor
  zcull_distributor u_distributor (
    .clk(clk),
    .reset_n(core_reset_n),
    .head_valid(input_head_valid),
    .head_data(input_head_data),
    .head_pop(input_pop),
    .slice_ready(slice_req_ready),
    .slice_busy(slice_busy),
    .slice_response(response_valid),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_tile(request_tile),
    .request_coverage(request_coverage),
    .request_zmin(request_zmin),
    .request_zmax(request_zmax),
    .request_func(request_func),
    .request_tag(request_tag),
    .merge_empty(merge_empty),
    .merge_drops(dropped),
    .output_pop(output_pop),
    .switch_start(switch_start),
    .switch_bin(switch_bin),
    .switch_spill(switch_spill),
    .switch_fill(switch_fill),
    .switch_tag(switch_tag),
    .switch_done(switch_done),
    .busy_copy(busy_copy),
    .empty(distributor_empty)
  );

  // slices
  zcull_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(request_valid[0]),
    .req_ready(slice_req_ready[0]),
    .req_kind(request_kind),
    .req_tile(request_tile),
    .req_coverage(request_coverage),
    .req_zmin(request_zmin),
    .req_zmax(request_zmax),
    .req_func(request_func),
    .req_tag(request_tag),
    .rsp_valid(response_valid[0]),
    .rsp_kind(response_kind[0]),
    .rsp_tile(response_tile[0]),
    .rsp_mask(response_mask[0]),
    .rsp_zmin(response_zmin[0]),
    .rsp_func(response_func[0]),
    .rsp_tag(response_tag[0]),
    .spill_valid(spill_valid[0]),
    .spill_addr(spill_addr[0]),
    .spill_data_valid(spill_data_valid[0]),
    .spill_data(spill_data[0]),
    .fill_valid(fill_valid[0]),
    .fill_addr(fill_addr[0]),
    .fill_data(fill_data[0]),
    .bin_clear(bin_clear),
    .bin_clear_lo(bin_clear_lo),
    .bin_clear_hi(bin_clear_hi),
    .bin_cull_enable(bin_cull_enable),
    .bin_busy(slice_busy[0])
  );

  zcull_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(request_valid[1]),
    .req_ready(slice_req_ready[1]),
    .req_kind(request_kind),
    .req_tile(request_tile),
    .req_coverage(request_coverage),
    .req_zmin(request_zmin),
    .req_zmax(request_zmax),
    .req_func(request_func),
    .req_tag(request_tag),
    .rsp_valid(response_valid[1]),
    .rsp_kind(response_kind[1]),
    .rsp_tile(response_tile[1]),
    .rsp_mask(response_mask[1]),
    .rsp_zmin(response_zmin[1]),
    .rsp_func(response_func[1]),
    .rsp_tag(response_tag[1]),
    .spill_valid(spill_valid[1]),
    .spill_addr(spill_addr[1]),
    .spill_data_valid(spill_data_valid[1]),
    .spill_data(spill_data[1]),
    .fill_valid(fill_valid[1]),
    .fill_addr(fill_addr[1]),
    .fill_data(fill_data[1]),
    .bin_clear(bin_clear),
    .bin_clear_lo(bin_clear_lo),
    .bin_clear_hi(bin_clear_hi),
    .bin_cull_enable(bin_cull_enable),
    .bin_busy(slice_busy[1])
  );

  zcull_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(request_valid[2]),
    .req_ready(slice_req_ready[2]),
    .req_kind(request_kind),
    .req_tile(request_tile),
    .req_coverage(request_coverage),
    .req_zmin(request_zmin),
    .req_zmax(request_zmax),
    .req_func(request_func),
    .req_tag(request_tag),
    .rsp_valid(response_valid[2]),
    .rsp_kind(response_kind[2]),
    .rsp_tile(response_tile[2]),
    .rsp_mask(response_mask[2]),
    .rsp_zmin(response_zmin[2]),
    .rsp_func(response_func[2]),
    .rsp_tag(response_tag[2]),
    .spill_valid(spill_valid[2]),
    .spill_addr(spill_addr[2]),
    .spill_data_valid(spill_data_valid[2]),
    .spill_data(spill_data[2]),
    .fill_valid(fill_valid[2]),
    .fill_addr(fill_addr[2]),
    .fill_data(fill_data[2]),
    .bin_clear(bin_clear),
    .bin_clear_lo(bin_clear_lo),
    .bin_clear_hi(bin_clear_hi),
    .bin_cull_enable(bin_cull_enable),
    .bin_busy(slice_busy[2])
  );

  zcull_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(request_valid[3]),
    .req_ready(slice_req_ready[3]),
    .req_kind(request_kind),
    .req_tile(request_tile),
    .req_coverage(request_coverage),
    .req_zmin(request_zmin),
    .req_zmax(request_zmax),
    .req_func(request_func),
    .req_tag(request_tag),
    .rsp_valid(response_valid[3]),
    .rsp_kind(response_kind[3]),
    .rsp_tile(response_tile[3]),
    .rsp_mask(response_mask[3]),
    .rsp_zmin(response_zmin[3]),
    .rsp_func(response_func[3]),
    .rsp_tag(response_tag[3]),
    .spill_valid(spill_valid[3]),
    .spill_addr(spill_addr[3]),
    .spill_data_valid(spill_data_valid[3]),
    .spill_data(spill_data[3]),
    .fill_valid(fill_valid[3]),
    .fill_addr(fill_addr[3]),
    .fill_data(fill_data[3]),
    .bin_clear(bin_clear),
    .bin_clear_lo(bin_clear_lo),
    .bin_clear_hi(bin_clear_hi),
    .bin_cull_enable(bin_cull_enable),
    .bin_busy(slice_busy[3])
  );

  assign scan_out[19:16] = 4'd0;

  // output merge
  zcull_merge u_merge (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .response_valid(response_valid),
    .response_kind(response_kind),
    .response_tile(response_tile),
    .response_mask(response_mask),
    .response_zmin(response_zmin),
    .response_func(response_func),
    .response_tag(response_tag),
    .marker_valid(switch_done),
    .marker_bin(switch_bin),
    .marker_spill(switch_spill),
    .marker_fill(switch_fill),
    .marker_tag(switch_tag),
    .push_valid(merge_push),
    .push_data(merge_data),
    .drops(merge_drops),
    .empty(merge_empty)
  );

  // the drop count only returns room and counts, so it may arrive a cycle late
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      dropped <= 3'd0;
    end else begin
      dropped <= merge_drops;
    end
  end

  // push register: the merge's round-robin choice and entry multiplexers end here, so that the
  // output queue's macros and head register load from registers; one cycle of latency
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= merge_push;
    end
  end

  zcull_clock_gate u_push_gate (
    .clk(clk),
    .enable(merge_push),
    .test_enable(test_mode),
    .gated_clk(push_clock)
  );

  always_ff @(posedge push_clock) begin
    push_data <= merge_data;
  end

  // output queue
  zcull_queue #(
    .WIDTH(OUT_WIDTH)
  ) u_output_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .head_valid(output_head_valid),
    .head_data(output_head_data),
    .head_pop(output_pop),
    .almost_full(),
    .empty()
  );

  // output register with a skid entry, so the queue never sees shd_ready
  assign output_pop = output_head_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      shd_valid_reg <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!shd_valid_reg || shd_ready) begin
      shd_valid_reg <= skid_valid || output_pop;
      skid_valid <= 1'b0;
    end else if (output_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!shd_valid_reg || shd_ready) begin
      if (skid_valid) begin
        shd_data <= skid_data;
      end else if (output_pop) begin
        shd_data <= output_head_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= output_head_data;
    end
  end

  // bin engine
  zcull_bin_engine u_bin_engine (
    .clk(clk),
    .reset_n(core_reset_n),
    .port_reset_n(synced_reset_n),
    .test_mode(test_mode),
    .start(switch_start),
    .start_bin(switch_bin),
    .start_spill(switch_spill),
    .start_fill(switch_fill),
    .done(switch_done),
    .busy(engine_busy),
    .config_valid(config_valid),
    .config_base(config_base),
    .config_clear_lo(config_clear_lo),
    .config_clear_hi(config_clear_hi),
    .config_cull_enable(config_cull_enable),
    .held_valid(held_valid),
    .held_bin(held_bin),
    .spill_valid(spill_valid),
    .spill_addr(spill_addr),
    .spill_data_valid(spill_data_valid),
    .spill_data(spill_data),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .bin_clear(bin_clear),
    .bin_clear_lo(bin_clear_lo),
    .bin_clear_hi(bin_clear_hi),
    .bin_cull_enable(bin_cull_enable),
    .busy_copy(busy_copy),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_len(mem_req_len),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data)
  );

  // registers
  zcull_registers u_registers (
    .axi_clk(axi_clk),
    .axi_reset_n(axi_reset_n),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .config_valid(config_valid),
    .config_base(config_base),
    .config_clear_lo(config_clear_lo),
    .config_clear_hi(config_clear_hi),
    .config_cull_enable(config_cull_enable),
    .core_ready(core_ready),
    .switch_busy(engine_busy),
    .held_valid(held_valid),
    .held_bin(held_bin),
    .tile_accepted(in_valid && in_data[IN_KIND_LSB +: 2] != KIND_BIN),
    .tiles_culled(dropped),
    .unit_empty(!in_valid && input_empty && distributor_empty && !shd_valid_reg)
  );

endmodule
