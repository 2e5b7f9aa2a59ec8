`timescale 1ns / 1ps

module zcull_tb;

  import zcull_pkg::*;
  import zcull_model_pkg::*;
  import zcull_stimulus_pkg::*;

  localparam bit [31:0] BASE_A = 32'h1000_0000;
  localparam bit [31:0] BASE_B = 32'h2400_0000;
  localparam bit [31:0] WINDOW_BYTES = 32'h0400_0000;
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam int WINDOW_CYCLES = 8000;

  // A slice samples a request three edges after its input transfer, and the output transfer
  // follows eight edges later with shd_ready high. The bench keeps to the top's ports, so it takes
  // the slice transfer of the first tile behind a bin packet from that tile's output transfer.
  localparam int SLICE_TO_OUTPUT = 8;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_BASE = 12'h008;
  localparam bit [11:0] REG_CLEAR = 12'h00C;
  localparam bit [11:0] REG_COMMIT = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_TILE_COUNT = 12'h018;
  localparam bit [11:0] REG_CULL_COUNT = 12'h01C;
  localparam bit [31:0] ID_VALUE = 32'h5A43_0001;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // clocks
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // design
  logic ras_valid;
  logic ras_ready;
  logic [127:0] ras_data;
  logic shd_valid;
  logic shd_ready;
  logic [111:0] shd_data;
  logic mem_req_valid;
  logic mem_req_ready;
  logic mem_req_write;
  logic [31:0] mem_req_addr;
  logic [3:0] mem_req_len;
  logic [255:0] mem_req_data;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [255:0] mem_rsp_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  zcull dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ras_valid(ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data),
    .shd_valid(shd_valid),
    .shd_ready(shd_ready),
    .shd_data(shd_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_len(mem_req_len),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  zcull_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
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

  zcull_axi_driver u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .axi_rresp(axi_rresp)
  );

  zcull_model model;
  zcull_stimulus stimulus;
  string test_name;
  longint cycle;
  int errors;
  int checks;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // stimulus state
  bit [127:0] ras_queue[$];
  int ras_gap_percent;
  longint ras_presented;
  longint ras_gap_at;
  int shd_mode;

  // observations
  longint input_cycle[int];
  longint output_cycle[int];
  bit [63:0] output_mask[int];
  longint transfers;
  bit window_armed;
  bit window_started;
  longint window_start;
  longint window_transfers;
  int measure_tag;
  int first_tile_tag;
  longint switch_input;
  longint switch_start;
  longint switch_cycles[$];
  longint marker_cycles[$];
  longint entry_cycles[$];

  // reset tracking
  int core_low_edges;
  int core_high_edges;
  int core_last_low;
  int axi_low_edges;
  int axi_high_edges;
  int axi_last_low;
  bit settled;
  bit started;

  // protocol state
  bit shd_waiting;
  bit [111:0] shd_waiting_data;
  bit mem_waiting;
  bit [292:0] mem_waiting_payload;
  bit read_shown;
  bit resolve_base;
  bit [31:0] resolve_candidates[2];
  bit [31:0] resolved_base;
  bit background_done;
  longint last_write_accepted;
  longint last_read_accepted;

  // register file shadow
  bit [31:0] shadow_config;
  bit [31:0] shadow_base;
  bit [31:0] shadow_clear;

  function automatic bit core_in_reset();
    return (!rst_n && core_low_edges >= 6) || (rst_n && core_high_edges < 2 && core_last_low >= 6);
  endfunction

  // core side driver and monitors
  always @(posedge clk) begin
    bit [17:0] tag;

    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_last_low <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
    end
    if (!rst_n && core_low_edges >= 6)
      started <= 1;
    if (rst_n && started && core_high_edges == 300)
      settled <= 1;

    // nothing accepted in reset
    if (core_in_reset()) begin
      if (ras_ready !== 1'b0)
        fail("ras_ready not low in core reset");
      if (shd_valid !== 1'b0)
        fail("shd_valid not low in core reset");
      if (mem_req_valid !== 1'b0)
        fail("mem_req_valid not low in core reset");
      if (mem_rsp_ready !== 1'b0)
        fail("mem_rsp_ready not low in core reset");
    end
    if (rst_n && core_high_edges < 100 && core_last_low >= 3 && ras_ready !== 1'b0)
      fail("ras_ready high before the slices can have cleared their tiles");

    // no unknown outputs
    if (settled) begin
      if ($isunknown({ras_ready, shd_valid, mem_req_valid, mem_rsp_ready}))
        fail("unknown control output on the core side");
      if (shd_valid === 1'b1 && $isunknown(shd_data))
        fail("unknown shd_data while valid");
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_write, mem_req_addr, mem_req_len}))
        fail("unknown mem_req payload while valid");
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b1 && $isunknown(mem_req_data))
        fail("unknown write data while valid");
    end

    // payload stability
    if (shd_waiting && started && rst_n && core_low_edges == 0)
      if (shd_valid !== 1'b1 || shd_data !== shd_waiting_data)
        fail("shd payload changed before its transfer");
    if (mem_waiting && started && rst_n && core_low_edges == 0)
      if (mem_req_valid !== 1'b1 || {mem_req_write, mem_req_addr, mem_req_len, mem_req_data} !== mem_waiting_payload)
        fail("mem_req payload changed before its transfer");
    shd_waiting <= shd_valid === 1'b1 && shd_ready !== 1'b1;
    shd_waiting_data <= shd_data;
    mem_waiting <= mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
    mem_waiting_payload <= {mem_req_write, mem_req_addr, mem_req_len, mem_req_data};

    // input transfers
    if (ras_valid && ras_ready === 1'b1) begin
      tag = ras_data[127:110];
      input_cycle[tag] = cycle;
      transfers++;
      if (window_armed && !window_started) begin
        window_started = 1;
        window_start = cycle;
      end
      if (window_started && cycle < window_start + WINDOW_CYCLES)
        window_transfers++;
      if (ras_data[1:0] == KIND_BIN && int'(tag) == measure_tag) begin
        switch_input = cycle;
        switch_start = cycle + 2;
      end
      model.accept(ras_data);
    end

    // memory requests
    if (started && mem_req_valid === 1'b1 && mem_req_write === 1'b0 && !read_shown) begin
      if (resolve_base)
        resolve_working_base(mem_req_addr);
      if (!model.check_read_issue(mem_req_addr))
        fail(model.last_error);
      read_shown = 1;
    end
    if (started && mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      if (mem_req_write) begin
        if (!model.check_write(mem_req_addr, mem_req_len, mem_req_data))
          fail(model.last_error);
      end else begin
        if (!model.check_read(mem_req_addr, mem_req_len))
          fail(model.last_error);
        read_shown = 0;
      end
    end
    if (!rst_n)
      read_shown = 0;

    // fill beats taken at once
    if (started && mem_rsp_valid && mem_rsp_ready !== 1'b1 && rst_n && core_high_edges > 4)
      fail("mem_rsp_ready low while a fill beat is offered");

    // outputs
    if (started && shd_valid === 1'b1 && shd_ready) begin
      tag = shd_data[111:94];
      if (!model.check_output(shd_data))
        fail(model.last_error);
      output_cycle[tag] = cycle;
      output_mask[tag] = shd_data[74:11];
      if (shd_data[1:0] == KIND_BIN && int'(tag) == measure_tag) begin
        switch_cycles.push_back(u_memory.last_beat_cycle - switch_start);
        marker_cycles.push_back(cycle - switch_start);
        measure_tag = -1;
      end
      if (int'(tag) == first_tile_tag) begin
        entry_cycles.push_back(cycle - SLICE_TO_OUTPUT - switch_input);
        first_tile_tag = -1;
      end
    end

    // next input
    if (!(ras_valid && ras_ready !== 1'b1)) begin
      if (ras_presented == ras_gap_at) begin
        ras_valid <= 0;
        ras_gap_at = -1;
      end else if (ras_queue.size() > 0 && !(ras_gap_percent > 0 && $urandom_range(99) < ras_gap_percent)) begin
        ras_valid <= 1;
        ras_data <= ras_queue.pop_front();
        ras_presented++;
      end else begin
        ras_valid <= 0;
      end
    end

    case (shd_mode)
      0: shd_ready <= 1;
      1: shd_ready <= 0;
      default: shd_ready <= $urandom_range(1);
    endcase
  end

  // AXI side monitor
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_last_low <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else begin
      axi_low_edges <= 0;
      if (axi_high_edges < 1000000)
        axi_high_edges <= axi_high_edges + 1;
    end
    if ((!axi_rst_n && axi_low_edges >= 4) || (axi_rst_n && axi_high_edges < 2 && axi_last_low >= 4 && started))
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready or response not low in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b, %0d edges after the pin %s",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rst_n ? axi_high_edges : axi_low_edges, axi_rst_n ? "rose" : "fell"));
    if (settled && axi_rst_n && axi_high_edges > 4
        && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("unknown control output on the AXI side");
  end

  // After an AXI reset that met a commit, the first fill read shows which base the core holds. It
  // must be the old one or the new one, and the model takes it before it sees the bin packet.
  function automatic void resolve_working_base(bit [31:0] address);
    bit [127:0] head;
    bit [31:0] base;
    resolve_base = 0;
    if (model.inputs.size() == 0 || model.inputs[0][1:0] != KIND_BIN) begin
      fail("base resolution without a pending bin packet");
      model.hold = 0;
      return;
    end
    head = model.inputs[0];
    base = address - {head[22:11], 14'd0};
    if (base != resolve_candidates[0] && base != resolve_candidates[1])
      fail($sformatf("fill after an AXI reset at a commit reads base %h, neither %h nor %h", base,
                     resolve_candidates[0], resolve_candidates[1]));
    else
      model.working_base = base;
    resolved_base = base;
    model.hold = 0;
    model.advance();
  endfunction

  // packets
  function automatic bit [127:0] tile_packet(bit [1:0] kind, bit [8:0] tile, bit [63:0] coverage, bit [15:0] zmin,
                                             bit [15:0] zmax, bit [2:0] func);
    return stimulus.packet(kind, tile, coverage, zmin, zmax, func);
  endfunction

  function automatic bit [127:0] random_tile_packet(bit [8:0] tile, int style);
    return stimulus.random_tile_packet(tile, style);
  endfunction

  task automatic send_built();
    foreach (stimulus.packets[i])
      ras_queue.push_back(stimulus.packets[i]);
  endtask

  task automatic send(bit [127:0] packet);
    ras_queue.push_back(packet);
  endtask

  task automatic send_stream(int count, int style);
    stimulus.stream(count, style);
    send_built();
  endtask

  task automatic send_bin(bit [11:0] bin, bit spill, bit fill);
    send(stimulus.bin(bin, spill, fill));
  endtask

  // merges at near ties, on tiles cleared by the switch before
  task automatic allocate_then_merge(bit [6:0] first_local, int tiles, bit interleave);
    stimulus.allocate_then_merge(first_local, tiles, interleave, model.working_clear_lo, model.working_clear_hi);
    send_built();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_quiet();
    return ras_queue.size() == 0 && !ras_valid && model.idle() && u_memory.beats.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 30000);
    int waited;
    waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!all_quiet())
      fail($sformatf("not idle after %0d cycles (lost outputs or memory traffic): %s, ras queue %0d",
                     limit, model.pending_summary(), ras_queue.size()));
    wait_cycles(16);
  endtask

  // AXI accesses
  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           bit [1:0] expected = 2'b00, bit may_abort = 0);
    bit [31:0] unused;
    bit [1:0] response;
    bit aborted;
    longint accepted;
    u_axi.access(1, address, data, strobe, unused, response, aborted, accepted);
    last_write_accepted = accepted;
    @(negedge clk);
    if (aborted) begin
      if (!may_abort)
        fail($sformatf("AXI write to %h cut off by a reset", address));
      return;
    end
    if (response !== expected)
      fail($sformatf("AXI write to %h answered %b, expected %b", address, response, expected));
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        case ({address[11:2], 2'b00})
          REG_CONFIG: shadow_config[8 * b +: 8] = data[8 * b +: 8];
          REG_BASE: shadow_base[8 * b +: 8] = data[8 * b +: 8];
          REG_CLEAR: shadow_clear[8 * b +: 8] = data[8 * b +: 8];
          default: ;
        endcase
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = 2'b00,
                          input bit may_abort = 0);
    bit [1:0] response;
    bit aborted;
    longint accepted;
    u_axi.access(0, address, '0, '0, data, response, aborted, accepted);
    last_read_accepted = accepted;
    @(negedge clk);
    if (aborted) begin
      if (!may_abort)
        fail($sformatf("AXI read of %h cut off by a reset", address));
    end
    else if (response !== expected)
      fail($sformatf("AXI read of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] care = '1);
    bit [31:0] data;
    axi_read(address, data);
    checks++;
    if ((data & care) !== (expected & care))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, care));
  endtask

  task automatic check_register_file();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONFIG, shadow_config & 32'h1);
    check_register(REG_BASE, shadow_base & 32'hFFFF_FFE0);
    check_register(REG_CLEAR, shadow_clear);
  endtask

  task automatic check_status();
    bit [31:0] expected;
    bit [31:0] care;
    expected = '0;
    expected[1] = model.working_valid;
    expected[2] = 1;
    expected[4] = model.held_valid;
    expected[27:16] = model.held_bin;
    care = 32'h0000_001F;
    if (model.held_valid)
      care[27:16] = '1;
    check_register(REG_STATUS, expected, care);
  endtask

  task automatic check_counters();
    check_register(REG_TILE_COUNT, model.tile_count[31:0]);
    check_register(REG_CULL_COUNT, model.cull_count[31:0]);
  endtask

  task automatic wait_commit_settled(output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("commit still pending, STATUS %h", status));
  endtask

  task automatic wait_commit();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || !status[1]) && polls < 200);
    if (status[0] || !status[1])
      fail($sformatf("commit not taken, STATUS %h", status));
  endtask

  task automatic configure(bit [31:0] base, bit [15:0] clear_lo, bit [15:0] clear_hi, bit cull);
    wait_idle();
    axi_write(REG_BASE, base);
    axi_write(REG_CLEAR, {clear_hi, clear_lo});
    axi_write(REG_CONFIG, {31'd0, cull});
    axi_write(REG_COMMIT, 32'd1);
    wait_commit();
    model.commit(base, clear_lo, clear_hi, cull);
  endtask

  // resets
  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(12);
    rst_n = 1;
    axi_rst_n = 1;
    wait_ready();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONFIG, 32'h0);
    check_register(REG_BASE, 32'h0);
    check_register(REG_CLEAR, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h4, 32'h1F);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (ras_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ras_ready !== 1'b1)
      fail("ras_ready not high after reset");
  endtask

  // core reset, then a packet and a read at once
  task automatic core_reset(int low_cycles, bit [127:0] first_packet);
    bit [31:0] data;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(low_cycles);
    rst_n = 1;
    model.core_reset();
    model.image = u_memory.storage;
    ras_queue.push_front(first_packet);
    axi_read(REG_CONFIG, data);
    checks++;
    if (data !== (shadow_config & 32'h1))
      fail($sformatf("CONFIG reads %h right after a core reset, expected %h", data, shadow_config & 32'h1));
    check_register(REG_STATUS, 32'h0, 32'h0000_0016);
    wait_ready();
    check_register_file();
  endtask

  // AXI reset, then a read at once
  task automatic axi_reset(int low_cycles);
    bit [31:0] data;
    @(negedge clk);
    axi_rst_n = 0;
    wait_cycles(low_cycles);
    axi_rst_n = 1;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    axi_read(REG_ID, data);
    checks++;
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first access after an AXI reset", data));
    check_register_file();
  endtask

  task automatic expect_mask(bit [127:0] packet, bit [63:0] expected);
    int tag;
    tag = int'(packet[127:110]);
    checks++;
    if (expected == 0) begin
      if (output_mask.exists(tag))
        fail($sformatf("packet %0d should be culled, came out with mask %h", tag, output_mask[tag]));
    end else if (!output_mask.exists(tag)) begin
      fail($sformatf("packet %0d should pass with mask %h, was culled", tag, expected));
    end else if (output_mask[tag] != expected) begin
      fail($sformatf("packet %0d mask %h, expected %h", tag, output_mask[tag], expected));
    end
  endtask

  // final state through a spill
  task automatic spill_check(bit [11:0] next_bin);
    send_bin(next_bin, 1, 0);
    wait_idle();
  endtask

  // workload
  task automatic test_workload();
    int rate;
    power_up();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();
    measure_window(-1, rate);
    $display("FIGURE packets_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("%0d input transfers per 1000 cycles with tiles evenly spread", rate));
    wait_idle();
    spill_check(12'd2);
  endtask

  task automatic measure_window(int bubble_after, output int rate);
    window_armed = 1;
    window_started = 0;
    window_transfers = 0;
    send_stream(WINDOW_CYCLES + 300, 0);
    if (bubble_after >= 0)
      ras_gap_at = ras_presented + bubble_after;
    while (!window_started || cycle <= window_start + WINDOW_CYCLES)
      wait_cycles(1);
    window_armed = 0;
    rate = int'(window_transfers * 1000 / WINDOW_CYCLES);
  endtask

  // latency and one bubble
  task automatic test_latency();
    bit [127:0] packet;
    longint latency;
    longint worst;
    int tag;
    int rate;
    power_up();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      packet = tile_packet((i % 3 == 0) ? KIND_TILE_WRITE : ((i % 3 == 1) ? KIND_TILE_NOWRITE : KIND_TILE_KEEP),
                           {7'(i * 9), 2'(i % 4)}, '1, 16'(16'h1000 + i), 16'(16'h1100 + i), FUNC_LESS);
      tag = int'(packet[127:110]);
      send(packet);
      wait_idle();
      if (!output_cycle.exists(tag)) begin
        fail($sformatf("latency packet %0d did not come out", tag));
      end else begin
        latency = output_cycle[tag] - input_cycle[tag];
        if (latency > worst)
          worst = latency;
        if (latency != 11)
          $display("note: latency %0d cycles on slice %0d, 11 pipeline stages expected", latency, i % 4);
      end
      wait_cycles(20);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 14)
      fail($sformatf("latency %0d cycles exceeds 14", worst));

    // one bubble
    measure_window(4000, rate);
    $display("one input bubble in %0d cycles: packets_per_kcycle %0d", WINDOW_CYCLES, rate);
    checks++;
    if (rate != 999)
      fail($sformatf("one bubble gives %0d packets per 1000 cycles, expected 999", rate));
    wait_idle();
  endtask

  // The switch time runs from the bin packet's input transfer to the transfer of the first tile
  // behind it on a slice's request port. That tile waits in the input queue during the switch, and
  // it passes so that it comes out. The earlier measure, from the distributor register to the last
  // fill beat, is printed beside it. The unit is idle before the bin packet.
  task automatic measured_switch(bit [11:0] bin);
    bit [127:0] packet;
    bit [127:0] first_tile;
    int earlier;
    wait_idle();
    checks++;
    if (shd_mode != 0)
      fail("measured switch with shd_ready not held high");
    earlier = switch_cycles.size();
    packet = stimulus.bin(bin, 1, 1);
    first_tile = tile_packet(KIND_TILE_NOWRITE, 9'd0, '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
    measure_tag = int'(packet[127:110]);
    first_tile_tag = int'(first_tile[127:110]);
    send(packet);
    send(first_tile);
    wait_idle();
    if (switch_cycles.size() != earlier + 1 || entry_cycles.size() != earlier + 1)
      fail("measured switch gave no figure");
    else
      $display("switch to bin %0d with spill and fill: first tile in a slice after %0d cycles, last fill beat after %0d, marker out after %0d",
               bin, entry_cycles[earlier], switch_cycles[earlier], marker_cycles[earlier]);
  endtask

  task automatic test_bin_switch();
    longint worst;
    longint writes_before;
    power_up();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd3, 0, 0);
    send_stream(800, 0);
    wait_idle();

    // spill and fill
    measured_switch(12'd5);
    send_stream(800, 0);
    measured_switch(12'd3);
    send_stream(400, 0);
    wait_idle();

    // fill of the held bin
    writes_before = u_memory.writes_accepted + u_memory.reads_accepted;
    send_bin(12'd3, 1, 1);
    send_stream(300, 0);
    wait_idle();
    checks++;
    if (u_memory.writes_accepted + u_memory.reads_accepted != writes_before)
      fail("memory traffic on a switch to the held bin with fill");

    // clears
    send_bin(12'd3, 1, 0);
    send_stream(400, 0);
    send_bin(12'd4, 0, 0);
    send_stream(400, 0);
    wait_idle();

    // commit during a switch
    send_bin(12'd7, 1, 1);
    wait_memory_writes(50);
    axi_write(REG_BASE, BASE_B);
    axi_write(REG_CLEAR, 32'h8000_7000);
    axi_write(REG_COMMIT, 32'd1);
    wait_commit();
    check_register(REG_STATUS, 32'h0000_000E, 32'h0000_000F);
    model.commit(BASE_B, 16'h7000, 16'h8000, 1);
    send_stream(300, 0);
    send_bin(12'd8, 1, 1);
    send_stream(300, 0);
    send_bin(12'd9, 1, 0);
    send_stream(300, 0);
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd7, 1, 1);
    send_stream(300, 0);
    wait_idle();

    // memory gaps
    u_memory.request_gaps = 1;
    u_memory.response_gaps = 1;
    send_bin(12'd5, 1, 1);
    send_stream(400, 0);
    send_bin(12'd3, 1, 1);
    send_stream(200, 0);
    send_bin(12'd5, 1, 0);
    wait_idle();
    u_memory.request_gaps = 0;
    u_memory.response_gaps = 0;
    measured_switch(12'd3);
    spill_check(12'd6);

    checks++;
    if (u_memory.max_in_flight != 8)
      fail($sformatf("at most %0d reads were outstanding, the far side allows 8", u_memory.max_in_flight));
    worst = 0;
    foreach (switch_cycles[i])
      if (switch_cycles[i] > worst)
        worst = switch_cycles[i];
    $display("bin switch from the distributor register to the last fill beat: %0d cycles", worst);
    worst = 0;
    foreach (entry_cycles[i])
      if (entry_cycles[i] > worst)
        worst = entry_cycles[i];
    $display("FIGURE bin_switch_cycles %0d", worst);
    if (worst > 1099)
      fail($sformatf("bin switch takes %0d cycles from the input transfer to the first tile in a slice", worst));
  endtask

  // every function and kind against a cleared plane, and against planes of one value
  task automatic directed_functions();
    stimulus.directed(0, '{16'h0800, 16'h1000, 16'h1800, 16'h2000, 16'h2800, 16'h1800},
                      '{16'h0900, 16'h1000, 16'h1C00, 16'h2000, 16'h3000, 16'h2800});
    send_built();
    wait_idle();
  endtask

  task automatic directed_exact();
    stimulus.directed(200, '{16'h3000, 16'h3000, 16'h2FFF, 16'h2FFF, 16'h3001, 16'h2000},
                      '{16'h3000, 16'h3001, 16'h3000, 16'h2FFF, 16'h3001, 16'h4000});
    send_built();
    wait_idle();
  endtask

  task automatic send_focus(int count, int style);
    stimulus.focus(count, style);
    send_built();
  endtask

  task automatic require_events();
    checks++;
    for (int f = 0; f < 8; f++)
      if (model.counts.func_seen[f] == 0)
        fail($sformatf("depth function %0d never tested", f));
    if (model.counts.kind_seen[KIND_TILE_WRITE] == 0 || model.counts.kind_seen[KIND_TILE_NOWRITE] == 0
        || model.counts.kind_seen[KIND_TILE_KEEP] == 0)
      fail("a tile kind never tested");
    if (model.counts.culled_samples == 0 || model.counts.passes == 0 || model.counts.ambiguous == 0
        || model.counts.keeps == 0 || model.counts.widened == 0 || model.counts.allocated == 0
        || model.counts.merged == 0 || model.counts.dropped == 0)
      fail("an outcome of the update rule was never reached");
  endtask

  task automatic test_functions();
    bit [127:0] probes[6];
    bit [63:0] probe_masks[6];
    power_up();
    configure(BASE_A, 16'h1000, 16'h2000, 1);
    send_bin(12'd1, 0, 0);
    directed_functions();

    // one-value planes
    configure(BASE_A, 16'h3000, 16'h3000, 1);
    send_bin(12'd1, 1, 0);
    directed_exact();

    // merges
    send_focus(1500, 2);
    send_focus(1500, 1);
    ras_gap_percent = 30;
    send_focus(1000, 1);
    wait_idle();
    ras_gap_percent = 0;
    send_stream(600, 1);
    wait_idle();
    spill_check(12'd2);
    require_events();

    // culling off
    configure(BASE_A, 16'h4000, 16'h5000, 0);
    send_bin(12'd1, 1, 1);
    send_focus(1200, 1);
    spill_check(12'd3);

    // culling on by a kept bin
    configure(BASE_A, 16'h4000, 16'h5000, 1);
    send_bin(12'd3, 1, 1);
    send_focus(800, 1);
    spill_check(12'd4);

    // clear range around one half
    configure(BASE_A, 16'h7FFF, 16'h8000, 1);
    send_bin(12'd5, 1, 0);
    probes[0] = tile_packet(KIND_TILE_WRITE, 9'd100, '1, 16'h8000, 16'h8000, FUNC_GREATER);
    probes[1] = tile_packet(KIND_TILE_WRITE, 9'd101, '1, 16'h7FFF, 16'h7FFF, FUNC_LESS);
    probes[2] = tile_packet(KIND_TILE_WRITE, 9'd102, '1, 16'h8001, 16'h8001, FUNC_GREATER);
    probes[3] = tile_packet(KIND_TILE_WRITE, 9'd103, '1, 16'h7FFE, 16'h7FFE, FUNC_LESS);
    probes[4] = tile_packet(KIND_TILE_WRITE, 9'd104, '1, 16'h7FFF, 16'h7FFF, FUNC_GREATER);
    probes[5] = tile_packet(KIND_TILE_WRITE, 9'd105, '1, 16'h8000, 16'h8000, FUNC_LESS);
    probe_masks = '{'1, '1, '1, '1, '0, '0};
    foreach (probes[i])
      send(probes[i]);
    wait_idle();
    foreach (probes[i])
      expect_mask(probes[i], probe_masks[i]);

  endtask

  // forwarding
  task automatic test_forward();
    power_up();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();

    for (int s = 0; s < 4; s++) begin
      stimulus.repeat_tile({7'd5, 2'(s)}, 24, 1);
      send_built();
    end

    // every distance within one slice, then mixed
    for (int s = 0; s < 4; s++) begin
      stimulus.distances(s, 400, 8, 16);
      send_built();
    end
    wait_idle();
    stimulus.distances(-1, 1500, 16, 32);
    send_built();
    wait_idle();

    // allocations then merges on fresh tiles
    send_bin(12'd3, 1, 0);
    allocate_then_merge(7'd0, 64, 0);
    send_bin(12'd4, 1, 0);
    allocate_then_merge(7'd64, 64, 0);
    send_bin(12'd5, 1, 0);
    allocate_then_merge(7'd0, 128, 1);
    wait_idle();

    // merges on one tile back to back
    stimulus.bursts(120);
    send_built();
    wait_idle();

    // merges over the whole depth scale
    stimulus.wide_merges(7'd16, 8, 40);
    send_built();
    wait_idle();

    // alternating tiles
    for (int i = 0; i < 64; i++)
      send(random_tile_packet({7'(i % 2), 2'd2}, 1));
    for (int i = 0; i < 64; i++)
      send(random_tile_packet((i % 2 == 0) ? 9'd7 : {7'($urandom_range(127)), 2'(1 + (i / 2) % 3)}, 1));
    wait_idle();

    // forwarded merges at small margins and on reversed ranges
    stimulus.forward_merges(7'd100);
    send_built();
    wait_idle();
    spill_check(12'd2);
  endtask

  // backpressure
  task automatic test_backpressure();
    longint earlier;
    power_up();
    u_axi.random_order = 1;
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 0);
    send_bin(12'd1, 0, 0);
    wait_idle();

    shd_mode = 1;
    earlier = transfers;
    send_stream(3000, 0);
    wait_cycles(300);
    checks++;
    if (transfers - earlier >= 300)
      fail("input never stalled behind a stopped output");
    shd_mode = 2;
    wait_idle();

    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    u_memory.request_gaps = 1;
    u_memory.response_gaps = 1;
    send_stream(500, 0);
    send_bin(12'd2, 1, 1);
    send_stream(500, 0);
    send_bin(12'd1, 1, 1);
    send_stream(500, 0);
    wait_idle();
    u_memory.request_gaps = 0;
    u_memory.response_gaps = 0;

    ras_gap_percent = 40;
    send_stream(1500, 1);
    wait_idle();
    ras_gap_percent = 0;
    shd_mode = 0;
    spill_check(12'd3);
  endtask

  // register shadow
  function automatic bit register_known(bit [11:0] address, output bit [31:0] value);
    case ({address[11:2], 2'b00})
      REG_ID: value = ID_VALUE;
      REG_CONFIG: value = shadow_config & 32'h1;
      REG_BASE: value = shadow_base & 32'hFFFF_FFE0;
      REG_CLEAR: value = shadow_clear;
      REG_COMMIT, REG_STATUS, REG_TILE_COUNT, REG_CULL_COUNT: return 0;
      default: value = 0;
    endcase
    return 1;
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    return address[11:2] <= 10'(REG_CULL_COUNT >> 2);
  endfunction

  // random register traffic
  task automatic register_traffic(int count);
    bit [11:0] offsets[10] = '{REG_ID, REG_CONFIG, REG_BASE, REG_CLEAR, REG_STATUS, REG_TILE_COUNT, REG_CULL_COUNT,
                               12'h020, 12'h7FC, 12'hFFC};
    bit [11:0] write_address;
    bit [11:0] read_address;
    bit [31:0] value;
    bit [3:0] strobe;
    bit [31:0] data;
    bit [31:0] before_value;
    bit [31:0] after_value;
    bit known;
    bit same;
    longint write_edge;
    longint read_edge;
    u_axi.random_order = 1;
    for (int i = 0; i < count; i++) begin
      write_address = offsets[$urandom_range(9)] | 12'($urandom_range(3));
      read_address = ($urandom_range(3) == 0) ? write_address : (offsets[$urandom_range(9)] | 12'($urandom_range(3)));
      value = $urandom;
      strobe = 4'($urandom);
      same = write_address[11:2] == read_address[11:2];
      known = register_known(read_address, before_value);
      write_edge = 0;
      read_edge = 0;
      if (i % 3 == 2) begin
        fork
          axi_write(write_address, value, strobe, register_mapped(write_address) ? OKAY : SLVERR);
          axi_write(read_address, ~value, ~strobe, register_mapped(read_address) ? OKAY : SLVERR);
        join
        check_register_file();
        continue;
      end
      fork
        begin
          axi_write(write_address, value, strobe, register_mapped(write_address) ? OKAY : SLVERR);
          write_edge = last_write_accepted;
        end
        begin
          axi_read(read_address, data, register_mapped(read_address) ? OKAY : SLVERR);
          read_edge = last_read_accepted;
        end
      join
      void'(register_known(read_address, after_value));
      checks++;
      if (known && data !== ((same && read_edge > write_edge) ? after_value : before_value))
        fail($sformatf("register %h reads %h with a write of %h (strobe %b) to %h, edges %0d and %0d", read_address,
                       data, value, strobe, write_address, read_edge, write_edge));
    end

    // writes in pairs, one to an unmapped offset, so that their responses differ
    for (int i = 0; i < 24; i++) begin
      write_address = offsets[1 + $urandom_range(2)];
      read_address = offsets[7 + $urandom_range(2)];
      value = $urandom;
      if (i % 2 == 0)
        fork
          axi_write(write_address, value, 4'hF, OKAY);
          axi_write(read_address, value, 4'hF, SLVERR);
        join
      else
        fork
          axi_write(read_address, value, 4'hF, SLVERR);
          axi_write(write_address, value, 4'hF, OKAY);
        join
    end
    u_axi.random_order = 0;
    check_register_file();
  endtask

  task automatic wait_memory_writes(longint count);
    longint target;
    target = u_memory.writes_accepted + count;
    while (u_memory.writes_accepted < target)
      wait_cycles(1);
  endtask

  task automatic resets_core();
    configure(BASE_A, 16'h0800, 16'h0900, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();

    // in mid-traffic
    send_stream(1500, 0);
    wait_cycles(400);
    core_reset(20, tile_packet(KIND_TILE_WRITE, 9'd6, '1, 16'h9000, 16'h9100, FUNC_LESS));
    wait_idle();
    check_status();
    check_counters();

    // culling off and no memory traffic until the next commit
    send_focus(300, 1);
    send_bin(12'd2, 1, 1);
    send_focus(300, 1);
    wait_idle();

    // in mid-switch
    configure(BASE_A, 16'h0800, 16'h0900, 1);
    send_bin(12'd3, 0, 0);
    send_stream(600, 0);
    send_bin(12'd4, 1, 1);
    send_stream(100, 0);
    wait_memory_writes(200);
    core_reset(10, tile_packet(KIND_TILE_NOWRITE, 9'd9, '1, 16'h0100, 16'h0100, FUNC_GREATER));
    wait_idle();
    check_status();
    send_bin(12'd4, 1, 1);
    send_stream(200, 0);
    wait_idle();

    // fill of the cut bin
    configure(BASE_A, 16'h0800, 16'h0900, 1);
    send_bin(12'd3, 0, 1);
    send_stream(300, 0);
    spill_check(12'd5);

    // short reset
    core_reset(3, tile_packet(KIND_TILE_KEEP, 9'd10, '1, 16'h0100, 16'h0100, FUNC_NEVER));
    wait_idle();
  endtask

  task automatic resets_axi();
    configure(BASE_A, 16'h2000, 16'h2400, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();

    // in mid-traffic
    send_stream(1500, 0);
    wait_cycles(300);
    background_done = 0;
    fork
      begin
        bit [31:0] data;
        axi_read(REG_TILE_COUNT, data, OKAY, 1);
        background_done = 1;
      end
    join_none
    wait_cycles(3);
    axi_reset(8);
    wait (background_done);
    wait_idle();
    check_status();

    // in mid-switch
    send_stream(400, 0);
    send_bin(12'd2, 1, 1);
    send_stream(400, 0);
    wait_memory_writes(150);
    axi_reset(6);
    wait_idle();
    check_status();

    // working configuration kept
    send_bin(12'd1, 1, 1);
    send_stream(400, 1);
    send_bin(12'd3, 1, 0);
    send_stream(400, 1);
    wait_idle();
    check_status();
    spill_check(12'd4);

    // write and read at once
    for (int i = 0; i < 8; i++) begin
      bit [31:0] previous;
      bit [31:0] value;
      bit [31:0] data;
      longint write_edge;
      longint read_edge;
      u_axi.random_order = i % 2;
      previous = shadow_clear;
      value = $urandom;
      fork
        begin
          axi_write(REG_CLEAR, value);
          write_edge = last_write_accepted;
        end
        begin
          axi_read(REG_CLEAR, data);
          read_edge = last_read_accepted;
        end
      join
      checks++;
      if (data !== ((read_edge > write_edge) ? value : previous))
        fail($sformatf("CLEAR read accepted at edge %0d with a write at %0d returns %h, old %h, new %h", read_edge,
                       write_edge, data, previous, value));
    end
    u_axi.random_order = 0;

    // commit strobes
    axi_write(REG_COMMIT, 32'hFFFF_FFFE);
    axi_write(REG_COMMIT, 32'h1, 4'b1110);
    check_register(REG_COMMIT, 32'h0);
    check_register(REG_STATUS, 32'h0, 32'h1);
    check_register(12'h001, ID_VALUE);
    check_register(12'h017, {4'd0, model.held_bin, 16'h0016}, 32'h0FFF_001F);

    register_traffic(120);

    // second commit
    axi_write(REG_COMMIT, 32'd1);
    axi_write(REG_COMMIT, 32'd1);
    wait_commit();
    axi_write(REG_BASE, BASE_A);
    axi_write(REG_CLEAR, 32'h2400_2000);
    axi_write(REG_CONFIG, 32'd1);

    // strobes and unmapped offsets
    axi_write(REG_CONFIG, 32'h0, 4'b1110);
    axi_write(REG_CLEAR, 32'h1234_5678, 4'b0101);
    axi_write(REG_BASE, 32'hFFFF_FFFF, 4'b1000);
    axi_write(12'h020, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(REG_ID, 32'h0, 4'hF);
    check_register_file();
    begin
      bit [31:0] data;
      axi_read(12'h800, data, SLVERR);
      checks++;
      if (data != 0)
        fail($sformatf("unmapped offset reads %h", data));
    end
  endtask

  task automatic test_resets();
    bit [127:0] probe;
    bit [31:0] status;
    power_up();
    resets_core();
    resets_axi();

    // AXI reset at a commit
    u_axi.reset_lag = 2;
    for (int delay = 0; delay < 10; delay++) begin
      configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
      axi_write(REG_BASE, BASE_B);
      background_done = 0;
      fork
        begin
          axi_write(REG_COMMIT, 32'd1, 4'hF, OKAY, 1);
          background_done = 1;
        end
      join_none
      wait_cycles(delay);
      axi_reset(10);
      wait (background_done);
      wait_commit_settled(status);
      model.hold = 1;
      resolve_candidates[0] = BASE_A;
      resolve_candidates[1] = BASE_B;
      resolve_base = 1;
      send_bin(12'(50 + delay), 0, 1);
      wait_idle();
      $display("AXI reset %0d cycles after a commit write: working base %h", delay, resolved_base);
    end
    u_axi.reset_lag = 0;


    // core reset at a commit
    for (int delay = 0; delay < 8; delay++) begin
      configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
      send_bin(12'(70 + delay), 0, 0);
      wait_idle();
      axi_write(REG_CLEAR, 32'h6000_5000);
      background_done = 0;
      fork
        begin
          axi_write(REG_COMMIT, 32'd1);
          background_done = 1;
        end
      join_none
      wait_cycles(delay);
      rst_n = 0;
      wait_cycles(10);
      rst_n = 1;
      model.core_reset();
      model.image = u_memory.storage;
      wait (background_done);
      wait_commit_settled(status);
      if (status[1])
        model.commit(BASE_A, 16'h5000, 16'h6000, 1);
      wait_ready();
      send_bin(12'(80 + delay), 0, 0);
      probe = tile_packet(KIND_TILE_WRITE, 9'd9, '1, 16'h6000, 16'h6000, FUNC_LESS);
      send(probe);
      wait_idle();
      expect_mask(probe, status[1] ? 64'd0 : '1);
      $display("core reset %0d cycles after a commit write: commit %s", delay,
               status[1] ? "taken after the reset" : "lost with the reset");
    end

    // commit right after a core reset
    @(negedge clk);
    rst_n = 0;
    wait_cycles(10);
    rst_n = 1;
    model.core_reset();
    model.image = u_memory.storage;
    axi_write(REG_COMMIT, 32'd1);
    wait_commit();
    model.commit(BASE_A, 16'h5000, 16'h6000, 1);
    wait_ready();
    send_bin(12'd90, 0, 1);
    send_stream(200, 0);
    wait_idle();

    // commit during a core reset
    wait_idle();
    @(negedge clk);
    rst_n = 0;
    wait_cycles(10);
    axi_write(REG_BASE, BASE_B);
    axi_write(REG_CLEAR, 32'h3100_3000);
    axi_write(REG_CONFIG, 32'd1);
    axi_write(REG_COMMIT, 32'd1);
    check_register(REG_STATUS, 32'h1);
    check_register(REG_TILE_COUNT, 32'h0);
    check_register(REG_CULL_COUNT, 32'h0);
    wait_cycles(5);
    rst_n = 1;
    model.core_reset();
    model.image = u_memory.storage;
    wait_commit();
    model.commit(BASE_B, 16'h3000, 16'h3100, 1);
    wait_ready();
    send_bin(12'd60, 0, 0);
    probe = tile_packet(KIND_TILE_WRITE, 9'd6, '1, 16'h3200, 16'h3200, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '0);
    spill_check(12'd61);


    // saved bin opened with a clear
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd2, 1, 0);
    for (int t = 0; t < 32; t++)
      send(tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h1000, 16'h1100, FUNC_ALWAYS));
    send_bin(12'd3, 1, 0);
    wait_idle();
    core_reset(8, tile_packet(KIND_TILE_WRITE, 9'd40, '1, 16'h2000, 16'h2000, FUNC_LESS));
    for (int t = 0; t < 32; t++) begin
      probe = tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h2000, 16'h2100, FUNC_LESS);
      send(probe);
    end
    wait_idle();
    expect_mask(probe, '1);
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd2, 1, 0);
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h3000, 16'h3000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '1);
    spill_check(12'd3);
  endtask

  // review cases
  task automatic test_review();
    bit [127:0] first;
    bit [127:0] second;
    bit [127:0] probe;
    power_up();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd7, 0, 0);

    // two particles
    first = tile_packet(KIND_TILE_NOWRITE, 9'd21, '1, 16'h3000, 16'h3000, FUNC_LESS);
    second = tile_packet(KIND_TILE_NOWRITE, 9'd21, '1, 16'h5000, 16'h5000, FUNC_LESS);
    send(first);
    send(second);
    wait_idle();
    expect_mask(first, '1);
    expect_mask(second, '1);

    // clear of the held bin
    for (int t = 0; t < 64; t++)
      send(tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h1000, 16'h1100, FUNC_LESS));
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h6000, 16'h6000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '0);
    send_bin(12'd7, 1, 0);
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h6000, 16'h6000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '1);

    // same bin, new base
    for (int t = 0; t < 64; t++)
      send(tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h1000, 16'h1100, FUNC_LESS));
    configure(BASE_B, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd7, 1, 1);
    send_stream(200, 1);
    wait_idle();

    // base change
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd9, 1, 1);
    send_stream(200, 0);
    configure(BASE_B, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd7, 1, 1);
    send_stream(200, 0);
    wait_idle();

    // packet then bin packet
    for (int s = 0; s < 4; s++) begin
      send(tile_packet(KIND_TILE_WRITE, {7'd0, 2'(s)}, '1, 16'(16'h0100 + s), 16'h0200, FUNC_ALWAYS));
      send_bin(12'(10 + s), 0, 0);
      send(tile_packet(KIND_TILE_WRITE, {7'd0, 2'(s)}, '1, 16'(16'h0300 + s), 16'h0400, FUNC_ALWAYS));
      send_bin(12'(20 + s), 1, 0);
    end
    for (int s = 0; s < 4; s++)
      send(tile_packet(KIND_TILE_WRITE, {7'd0, 2'(s)}, 64'h5555_0000_FFFF_0001, 16'(16'h0500 + s), 16'h0600,
                       FUNC_ALWAYS));
    send_bin(12'd30, 1, 0);
    wait_idle();

    // eight reads outstanding
    u_memory.request_gaps = 1;
    u_memory.response_gaps = 1;
    send_bin(12'd23, 1, 1);
    send_stream(300, 0);
    send_bin(12'd30, 1, 1);
    wait_idle();
    u_memory.request_gaps = 0;
    u_memory.response_gaps = 0;
    checks++;
    if (u_memory.max_in_flight != 8)
      fail($sformatf("at most %0d reads were outstanding, the far side allows 8", u_memory.max_in_flight));

    // bin 0 saved
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd0, 1, 0);
    for (int t = 0; t < 64; t++)
      send(tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h1000, 16'h1100, FUNC_LESS));
    spill_check(12'd1);

    // bin 0 cleared after reset
    core_reset(8, tile_packet(KIND_TILE_WRITE, 9'd3, '1, 16'h2000, 16'h2000, FUNC_LESS));
    wait_idle();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd0, 0, 0);
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h6000, 16'h6000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '1);

    // bin 0 filled after reset
    core_reset(8, tile_packet(KIND_TILE_WRITE, 9'd3, '1, 16'h2000, 16'h2000, FUNC_LESS));
    wait_idle();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd0, 0, 1);
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h6000, 16'h6000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '0);
  endtask

  // second review cases
  task automatic test_review2();
    bit [127:0] probe;
    bit [63:0] coverage;
    bit [255:0] saved[512];
    bit [31:0] address;
    bit [31:0] status;
    power_up();

    // stencil on depth fail
    configure(BASE_A, 16'd100, 16'd200, 1);
    send_bin(12'd8, 0, 0);
    for (int s = 0; s < 4; s++) begin
      coverage = {$urandom, $urandom} | 64'h1;
      probe = tile_packet(KIND_TILE_KEEP, {7'd3, 2'(s)}, coverage, 16'd500, 16'd510, FUNC_LESS);
      send(probe);
      wait_idle();
      expect_mask(probe, coverage);
      probe = tile_packet(KIND_TILE_WRITE, {7'd4, 2'(s)}, coverage, 16'd500, 16'd510, FUNC_LESS);
      send(probe);
      wait_idle();
      expect_mask(probe, '0);
    end

    // merge sequence
    for (int i = 0; i < 9; i++)
      send(tile_packet(KIND_TILE_WRITE, {7'(i), 2'd0}, '1, 16'h0010, 16'h0020, FUNC_ALWAYS));
    for (int i = 0; i < 2; i++)
      send(tile_packet(KIND_TILE_WRITE, {7'(i), 2'd1}, '1, 16'h0010, 16'h0020, FUNC_ALWAYS));
    for (int i = 0; i < 40; i++)
      send(tile_packet(KIND_TILE_WRITE, {7'(i / 2), (i % 2 == 0) ? 2'd3 : 2'd2}, '1, 16'h0010, 16'h0020,
                       FUNC_ALWAYS));
    send_bin(12'd9, 1, 0);
    send_stream(100, 0);
    wait_idle();

    // spill and refill
    send_stream(600, 1);
    send_bin(12'd10, 1, 0);
    wait_idle();
    for (int t = 0; t < 512; t++)
      saved[t] = u_memory.read_storage(tile_address(BASE_A, 12'd9, t));
    send_bin(12'd9, 1, 1);
    send_bin(12'd11, 1, 0);
    wait_idle();
    checks++;
    for (int t = 0; t < 512; t++)
      if (u_memory.read_storage(tile_address(BASE_A, 12'd9, t)) != saved[t]) begin
        fail($sformatf("tile %0d of bin 9 changed over a refill and spill", t));
        break;
      end

    // culling off, then on
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 0);
    send_bin(12'd12, 1, 0);
    for (int t = 0; t < 32; t++)
      send(tile_packet(KIND_TILE_WRITE, 9'(t), '1, 16'h1000, 16'h1100, FUNC_ALWAYS));
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h3000, 16'h3000, FUNC_LESS);
    send(probe);
    send_bin(12'd13, 1, 0);
    wait_idle();
    expect_mask(probe, '1);
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd12, 1, 1);
    probe = tile_packet(KIND_TILE_WRITE, 9'd5, '1, 16'h3000, 16'h3000, FUNC_LESS);
    send(probe);
    wait_idle();
    expect_mask(probe, '0);
    spill_check(12'd14);
  endtask

  // the design's own assertions hold once the first reset has reached every register
  initial begin
    $assertoff(0, dut);
    wait (started);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    int seed;
    int failures;
    cycle = 0;
    errors = 0;
    checks = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_last_low = 0;
    settled = 0;
    started = 0;
    shd_waiting = 0;
    mem_waiting = 0;
    read_shown = 0;
    resolve_base = 0;
    background_done = 0;
    transfers = 0;
    window_armed = 0;
    window_started = 0;
    window_transfers = 0;
    ras_presented = 0;
    rst_n = 0;
    axi_rst_n = 0;
    ras_valid = 0;
    ras_data = '0;
    shd_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ras_gap_percent = 0;
    ras_gap_at = -1;
    shd_mode = 0;
    measure_tag = -1;
    first_tile_tag = -1;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    u_memory.window_lo.push_back(BASE_A);
    u_memory.window_hi.push_back(BASE_A + WINDOW_BYTES - 1);
    u_memory.window_lo.push_back(BASE_B);
    u_memory.window_hi.push_back(BASE_B + WINDOW_BYTES - 1);
    model = new();
    stimulus = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    failures = self_check();
    if (failures != 0)
      fail($sformatf("reference model fails %0d of its own hand-worked cases", failures));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bin_switch": test_bin_switch();
      "functions": test_functions();
      "forward": test_forward();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "review": test_review();
      "review2": test_review2();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_status();
    check_counters();
    wait_cycles(64);
    errors += u_memory.errors + u_axi.errors;
    $display("run %s: %0d cycles, %0d input transfers, %0d switches (%0d spills, %0d fills, %0d clears, %0d kept), %0d checks",
             test_name, cycle, transfers, model.switches, model.spills, model.fills, model.clears, model.keeps, checks);
    $display("model events: kills %0d, culled samples %0d, passes %0d, ambiguous %0d, keeps %0d, widened %0d, allocated %0d, merged %0d, dropped %0d",
             model.counts.kills, model.counts.culled_samples, model.counts.passes, model.counts.ambiguous,
             model.counts.keeps, model.counts.widened, model.counts.allocated, model.counts.merged, model.counts.dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
