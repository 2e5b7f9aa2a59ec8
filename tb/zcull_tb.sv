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
  localparam int SHORT_RESET_LIMIT = 4000;
  localparam int SLICE_CLEAR_CYCLES = 128;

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
  localparam bit [31:0] ID_VALUE = 32'h5A43_0003;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // a layout whose revision field was changed in metal is read with +id=HEX
  bit [31:0] id_expected;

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
  string next_name;
  longint cycle;
  int errors;
  int checks;
  string first_failure;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
    if (first_failure == "")
      first_failure = $sformatf("%0t cycle %0d: %s", $time, cycle, text);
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

  // handshakes around each reset, as sampled at the edges that the ports are judged by
  typedef struct packed {
    logic ras_valid;
    logic ras_ready;
    logic shd_valid;
    logic shd_ready;
    logic mem_req_valid;
    logic mem_req_ready;
    logic mem_rsp_valid;
    logic mem_rsp_ready;
  } core_ports_t;

  typedef struct packed {
    logic awvalid;
    logic awready;
    logic wvalid;
    logic wready;
    logic arvalid;
    logic arready;
    logic bvalid;
    logic bready;
    logic rvalid;
    logic rready;
  } axi_ports_t;

  core_ports_t core_at_fall;
  core_ports_t core_at_third;
  bit core_third_judged;
  bit [3:0] core_reported;
  longint core_edges_judged;
  axi_ports_t axi_at_fall;
  axi_ports_t axi_at_third;
  bit axi_third_judged;
  bit [4:0] axi_reported;
  longint axi_edges_judged;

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

  // idle bit
  typedef struct {
    longint edge_index;
    bit [31:0] data;
    int expected;
  } status_read_t;

  zcull_idle_model idle_model;
  status_read_t last_status_read;
  longint last_write_response;
  bit [11:0] read_address_taken;
  bit read_data_seen;
  bit write_response_seen;
  bit core_pin_before;
  longint core_fall_edge;
  longint core_rise_edge;
  int idle_reads[string];

  // Edges are counted from F, the first clk edge that samples rst_n low. The core is in reset from
  // F+1 to the fourth edge after rst_n rises, so nothing may be transferred from F+2 on. In
  // test_mode the reset is the pin itself. The power-up reset is judged only from F+6, because
  // the outputs may be unknown until the reset has reached them.
  function automatic int core_reset_edge();
    return rst_n ? core_last_low + core_high_edges : core_low_edges;
  endfunction

  function automatic bit core_in_reset();
    if (test_mode === 1'b1)
      return started && !rst_n;
    if (!rst_n)
      return core_low_edges >= (started ? 2 : 6);
    return core_last_low > 0 && core_high_edges < 4 && core_reset_edge() >= (started ? 2 : 6);
  endfunction

  // the same for the AXI domain from A, which leaves reset at the second axi_clk edge after the rise
  function automatic int axi_reset_edge();
    return axi_rst_n ? axi_last_low + axi_high_edges : axi_low_edges;
  endfunction

  function automatic bit axi_in_reset();
    if (test_mode === 1'b1)
      return started && !axi_rst_n;
    if (!axi_rst_n)
      return axi_low_edges >= (started ? 2 : 4);
    return axi_last_low > 0 && axi_high_edges < 2 && axi_reset_edge() >= (started ? 2 : 4);
  endfunction

  // a transfer, or else the port's own valid or ready not low; returns 1 once reported
  function automatic bit port_fault(string port, string driven, logic valid, logic ready, logic level,
                                    string edge_name);
    if (valid === 1'b1 && ready === 1'b1) begin
      fail($sformatf("%s transfer at %s", port, edge_name));
      return 1;
    end
    if (level !== 1'b0) begin
      fail($sformatf("%s %b just before %s", driven, level, edge_name));
      return 1;
    end
    return 0;
  endfunction

  // core side driver and monitors
  always @(posedge clk) begin
    bit [17:0] tag;
    bit accepted;
    int accepted_tag;
    int accepted_drop;
    bit left;
    int left_tag;
    bit held;
    longint tiles_before;
    longint culls_before;
    core_ports_t ports;
    string edge_name;

    cycle <= cycle + 1;
    accepted = 0;
    accepted_tag = 0;
    accepted_drop = 0;
    left = 0;
    left_tag = 0;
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

    // nothing accepted in reset, one report for each port and reset
    ports = {ras_valid, ras_ready, shd_valid, shd_ready, mem_req_valid, mem_req_ready, mem_rsp_valid, mem_rsp_ready};
    if (!rst_n && core_low_edges == 0) begin
      core_at_fall = ports;
      core_third_judged = 0;
      core_reported = 0;
    end
    if (core_in_reset()) begin
      edge_name = $sformatf("edge F+%0d of a core reset", core_reset_edge());
      if (test_mode === 1'b1)
        edge_name = {edge_name, " in test_mode"};
      if (!core_reported[0])
        core_reported[0] = port_fault("ras", "ras_ready", ras_valid, ras_ready, ras_ready, edge_name);
      if (!core_reported[1])
        core_reported[1] = port_fault("shd", "shd_valid", shd_valid, shd_ready, shd_valid, edge_name);
      if (!core_reported[2])
        core_reported[2] = port_fault("mem_req", "mem_req_valid", mem_req_valid, mem_req_ready, mem_req_valid, edge_name);
      if (!core_reported[3])
        core_reported[3] = port_fault("mem_rsp", "mem_rsp_ready", mem_rsp_valid, mem_rsp_ready, mem_rsp_ready, edge_name);
      if (core_reset_edge() == 2) begin
        core_at_third = ports;
        core_third_judged = 1;
      end
      core_edges_judged++;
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

    // Payload stability. A reset reaches the registers at the third edge after the pin falls, so
    // a valid may drop until then even after a short pulse has ended.
    if (shd_waiting && started && rst_n && core_high_edges >= 3)
      if (shd_valid !== 1'b1 || shd_data !== shd_waiting_data)
        fail("shd payload changed before its transfer");
    if (mem_waiting && started && rst_n && core_high_edges >= 3)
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
      held = model.hold || model.inputs.size() > 0;
      tiles_before = model.tile_count;
      culls_before = model.cull_count;
      model.accept(ras_data);
      accepted = 1;
      accepted_tag = int'(tag);
      if (ras_data[1:0] == KIND_BIN)
        accepted_drop = 0;
      else if (held || model.tile_count == tiles_before)
        accepted_drop = -1;
      else
        accepted_drop = int'(model.cull_count != culls_before);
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
      left = 1;
      left_tag = int'(tag);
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

    // idle model
    if (rst_n === 1'b0 && core_pin_before)
      core_fall_edge = cycle;
    if (rst_n === 1'b1 && !core_pin_before)
      core_rise_edge = cycle;
    core_pin_before = rst_n === 1'b1;
    if (idle_model != null)
      idle_model.clock_edge(cycle, rst_n !== 1'b1, accepted, accepted_tag, accepted_drop, left, left_tag);
  end

  // STATUS reads against the idle model, and write responses, by the clk edge at which their valid rose
  always @(posedge axi_clk) begin
    status_read_t read;
    if (axi_rvalid === 1'b1 && !read_data_seen && read_address_taken[11:2] == REG_STATUS[11:2]
        && idle_model != null) begin
      read.edge_index = cycle - 2;
      read.data = axi_rdata;
      read.expected = idle_model.read_value(read.edge_index, axi_rdata[0]);
      last_status_read = read;
      if (started && ($isunknown(axi_rdata[6]) || (read.expected >= 0 && axi_rdata[6] !== read.expected[0])))
        fail($sformatf("idle bit reads %b at edge %0d, expected %0d (STATUS %h)", axi_rdata[6], read.edge_index,
                       read.expected, axi_rdata));
    end
    read_data_seen = axi_rvalid === 1'b1;
    if (axi_bvalid === 1'b1 && !write_response_seen)
      last_write_response = cycle - 2;
    write_response_seen = axi_bvalid === 1'b1;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
      read_address_taken = axi_araddr;
  end

  // AXI side monitor
  always @(posedge axi_clk) begin
    axi_ports_t ports;
    string edge_name;

    if (!axi_rst_n) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_last_low <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else begin
      axi_low_edges <= 0;
      if (axi_high_edges < 1000000)
        axi_high_edges <= axi_high_edges + 1;
    end

    // nothing accepted in reset
    ports = {axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready, axi_bvalid, axi_bready,
             axi_rvalid, axi_rready};
    if (!axi_rst_n && axi_low_edges == 0) begin
      axi_at_fall = ports;
      axi_third_judged = 0;
      axi_reported = 0;
    end
    if (axi_in_reset()) begin
      edge_name = $sformatf("edge A+%0d of an AXI reset", axi_reset_edge());
      if (test_mode === 1'b1)
        edge_name = {edge_name, " in test_mode"};
      if (!axi_reported[0])
        axi_reported[0] = port_fault("AXI write address", "axi_awready", axi_awvalid, axi_awready, axi_awready, edge_name);
      if (!axi_reported[1])
        axi_reported[1] = port_fault("AXI write data", "axi_wready", axi_wvalid, axi_wready, axi_wready, edge_name);
      if (!axi_reported[2])
        axi_reported[2] = port_fault("AXI read address", "axi_arready", axi_arvalid, axi_arready, axi_arready, edge_name);
      if (!axi_reported[3])
        axi_reported[3] = port_fault("AXI write response", "axi_bvalid", axi_bvalid, axi_bready, axi_bvalid, edge_name);
      if (!axi_reported[4])
        axi_reported[4] = port_fault("AXI read data", "axi_rvalid", axi_rvalid, axi_rready, axi_rvalid, edge_name);
      if (axi_reset_edge() == 2) begin
        axi_at_third = ports;
        axi_third_judged = 1;
      end
      axi_edges_judged++;
    end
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
    check_register(REG_ID, id_expected);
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
    model.core_reset();
    model.image = u_memory.storage;
    read_shown = 0;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    wait_ready();
    check_register(REG_ID, id_expected);
    check_register(REG_CONFIG, 32'h0);
    check_register(REG_BASE, 32'h0);
    check_register(REG_CLEAR, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h44, 32'h5F);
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
    if (data !== id_expected)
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
      REG_ID: value = id_expected;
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
    check_register(12'h001, id_expected);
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

  // short core resets
  task automatic test_short_resets();
    power_up();
    for (int state = 0; state < 3; state++)
      for (int width = 3; width >= 1; width--)
        short_reset_trial(width, state, 12'(100 + 12 * state + 4 * (3 - width)));
  endtask

  function automatic string short_state_name(int state);
    case (state)
      0: return "at rest";
      1: return "in traffic";
      default: return "in a switch";
    endcase
  endfunction

  // one pulse in one state, then the cleared state and traffic
  task automatic short_reset_trial(int width, int state, bit [11:0] first_bin);
    int errors_before;
    bit quiet;
    string name;
    name = $sformatf("%0d-cycle core reset %s", width, short_state_name(state));
    errors_before = errors + u_memory.errors + u_axi.errors;
    first_failure = "";

    // state at the pulse
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(first_bin, 0, 0);
    wait_idle(SHORT_RESET_LIMIT);
    case (state)
      1: begin
        send_stream(600, 0);
        wait_full_rate(name);
      end
      2: begin
        send_stream(200, 0);
        send_bin(first_bin + 1, 1, 1);
        send_stream(100, 0);
        wait_memory_busy(name, 250);
      end
      default: ;
    endcase

    // pulse across rising edges
    @(negedge clk);
    rst_n = 0;
    wait_cycles(width);
    rst_n = 1;

    // The registers clear at the edge after the synchronized reset falls, the third after the pin
    // falls. Transfers up to that edge still belong to the state before the reset.
    if (width < 3)
      wait_cycles(3 - width);
    model.core_reset();
    model.image = u_memory.storage;
    read_shown = 0;

    // quiet and cleared until the slices have cleared their tiles
    fork
      quiet_after_reset(name);
      begin
        check_register(REG_STATUS, 32'h0, 32'h0000_001F);
        check_register(REG_TILE_COUNT, 32'h0);
        check_register(REG_CULL_COUNT, 32'h0);
      end
    join
    wait_ready();
    check_register_file();
    check_status();

    // traffic after the reset, culling off until the next commit
    send_stream(100, 1);
    wait_progress(name, quiet);
    if (quiet) begin
      check_counters();
      configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
      // fill back the bin whose spill the reset cut
      if (state == 2)
        send_bin(first_bin, 0, 1);
      else
        send_bin(first_bin + 1, 0, 0);
      send_stream(200, 0);
      send_bin(first_bin + 2, 1, 0);
      wait_progress(name, quiet);
      if (quiet) begin
        check_status();
        check_counters();
      end
    end

    if (errors + u_memory.errors + u_axi.errors == errors_before) begin
      $display("%s: pass", name);
    end else begin
      $display("%s: FAIL, %0d errors, first at %s", name, errors + u_memory.errors + u_axi.errors - errors_before,
               (first_failure == "") ? "the memory or AXI side" : first_failure);
      recover();
    end
  endtask

  // a run of input and output transfers in every cycle
  task automatic wait_full_rate(string name);
    int run;
    int waited;
    run = 0;
    waited = 0;
    while (run < 16 && waited < 1000) begin
      @(negedge clk);
      waited++;
      run = (ras_valid && ras_ready === 1'b1 && shd_valid === 1'b1) ? run + 1 : 0;
    end
    if (run < 16)
      fail($sformatf("%s: traffic never reached full rate", name));
  endtask

  // spill writes and fill beats both moving
  task automatic wait_memory_busy(string name, longint writes);
    int waited;
    waited = 0;
    while (!(u_memory.writes_accepted >= writes && mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1
             && mem_req_valid === 1'b1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: spill and fill never ran together", name));
  endtask

  task automatic quiet_after_reset(string name);
    int waited;
    bit reported;
    waited = 0;
    reported = 0;
    while (ras_ready !== 1'b1 && waited < 2000) begin
      if (!reported && {shd_valid, mem_req_valid, mem_rsp_ready} !== 3'b000) begin
        fail($sformatf("%s: shd_valid %b, mem_req_valid %b, mem_rsp_ready %b with nothing accepted since", name,
                       shd_valid, mem_req_valid, mem_rsp_ready));
        reported = 1;
      end
      @(negedge clk);
      waited++;
    end
    if (ras_ready !== 1'b1)
      fail($sformatf("%s: ras_ready not high after %0d cycles", name, waited));
    else if (waited < SLICE_CLEAR_CYCLES)
      fail($sformatf("%s: ras_ready high after %0d cycles, before the slices can have cleared their tiles", name,
                     waited));
  endtask

  // idle within the limit, or a hang
  task automatic wait_progress(string name, output bit quiet);
    wait_idle(SHORT_RESET_LIMIT);
    quiet = all_quiet();
    if (!quiet)
      fail($sformatf("%s: unit hung, no progress within %0d cycles", name, SHORT_RESET_LIMIT));
  endtask

  // a long reset, so that a failed trial leaves no stuck unit to the next
  task automatic recover();
    ras_queue.delete();
    @(negedge clk);
    rst_n = 0;
    wait_cycles(8);
    rst_n = 1;
    model.core_reset();
    model.image = u_memory.storage;
    read_shown = 0;
    wait_ready();
    wait_idle(SHORT_RESET_LIMIT);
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

    writes_data_first();
  endtask

  // The master sends each write's address four edges after its data is taken, and the next write's
  // data at once. The slave acts on one write at a time, so that data must wait until the write is done.
  task automatic writes_data_first();
    int waits_before;
    waits_before = u_axi.data_waits;
    u_axi.address_lag = 4;
    fork
      axi_write(REG_BASE, 32'h3C5A_96E0);
      axi_write(REG_CLEAR, 32'h7788_1122, 4'b1001);
      axi_write(12'h020, 32'h0000_0001, 4'hF, SLVERR);
      axi_write(REG_CONFIG, 32'hFFFF_FFFE);
      axi_write(REG_CLEAR, 32'h4433_6655, 4'b0110);
    join
    u_axi.address_lag = 0;
    require_setup("writes with data first",
                  $sformatf("the data of %0d of the last 4 writes waited behind a held write", u_axi.data_waits - waits_before),
                  u_axi.data_waits - waits_before == 4);
    check_register_file();
  endtask

  // idle bit against events at the ports
  task automatic idle_read(output status_read_t read);
    bit [31:0] data;
    axi_read(REG_STATUS, data);
    read = last_status_read;
    if (read.data !== data)
      fail("STATUS read not seen by the idle monitor");
  endtask

  // start in the cycle after an axi_clk edge, then wait phase cycles
  task automatic align(int phase);
    @(posedge axi_clk);
    @(negedge clk);
    wait_cycles(phase);
  endtask

  function automatic void idle_check(string name, status_read_t read, longint event_edge, int expected);
    longint distance;
    distance = read.edge_index - event_edge;
    checks++;
    idle_reads[$sformatf("%s %0d", name, distance)] = 1;
    if (read.data[6] !== expected[0])
      fail($sformatf("idle bit reads %b %0d edges after %s, expected %0d (STATUS %h)", read.data[6], distance, name,
                     expected, read.data));
  endfunction

  // reads at the edge before a change and at the change itself
  function automatic void idle_require(string name, longint before_change, longint at_change);
    checks++;
    if (!idle_reads.exists($sformatf("%s %0d", name, before_change)))
      fail($sformatf("idle bit never read %0d edges after %s", before_change, name));
    if (!idle_reads.exists($sformatf("%s %0d", name, at_change)))
      fail($sformatf("idle bit never read %0d edges after %s", at_change, name));
  endfunction

  task automatic idle_at_rest(string name);
    status_read_t read;
    idle_read(read);
    checks++;
    if (read.data[6] !== 1'b1 || read.data[0] !== 1'b0)
      fail($sformatf("idle bit reads %b %s, expected 1 (STATUS %h)", read.data[6], name, read.data));
  endtask

  // lone packets into an idle unit, kept or dropped, with the read moved across their stay
  task automatic idle_lone_packets();
    bit [127:0] packet;
    status_read_t read;
    string name;
    int tag;
    int last_low;
    longint distance;
    for (int drop = 0; drop < 2; drop++)
      for (int phase = 0; phase < 2; phase++)
        for (int delay = -3; delay <= 13; delay++) begin
          if (drop)
            packet = tile_packet(KIND_TILE_WRITE, 9'(delay + 3 + 20 * phase), '1, 16'h2000, 16'h2000, FUNC_NEVER);
          else
            packet = tile_packet(KIND_TILE_NOWRITE, 9'(delay + 3 + 20 * phase), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
          tag = int'(packet[127:110]);
          wait_idle();
          align(phase);
          fork
            begin
              wait_cycles(delay < 0 ? -delay : 0);
              send(packet);
            end
            begin
              wait_cycles(delay > 0 ? delay : 0);
              idle_read(read);
            end
          join
          wait_idle();
          name = drop ? "a lone dropped packet's acceptance" : "a lone kept packet's acceptance";
          last_low = drop ? 10 : 13;
          distance = read.edge_index - input_cycle[tag];
          idle_check(name, read, input_cycle[tag], (distance <= 1 || distance > last_low) ? 1 : 0);
        end
    idle_require("a lone kept packet's acceptance", 1, 2);
    idle_require("a lone kept packet's acceptance", 13, 14);
    idle_require("a lone dropped packet's acceptance", 1, 2);
    idle_require("a lone dropped packet's acceptance", 10, 11);
  endtask

  // a dropped packet that stays after the kept packet ahead of it has left
  task automatic idle_drop_behind();
    bit [127:0] kept;
    bit [127:0] dropped;
    status_read_t read;
    int tag;
    longint distance;
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 4; delay <= 10; delay++) begin
        kept = tile_packet(KIND_TILE_NOWRITE, 9'(4 * delay + 1), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
        dropped = tile_packet(KIND_TILE_WRITE, 9'(4 * delay + 2), '1, 16'h2000, 16'h2000, FUNC_NEVER);
        tag = int'(dropped[127:110]);
        wait_idle();
        align(phase);
        send(kept);
        wait_cycles(5);
        fork
          send(dropped);
          begin
            wait_cycles(delay);
            idle_read(read);
          end
        join
        wait_idle();
        checks++;
        if (output_cycle[int'(kept[127:110])] >= input_cycle[tag] + 9)
          fail("the kept packet did not leave before the dropped one");
        distance = read.edge_index - input_cycle[tag];
        idle_check("the acceptance of a dropped packet that leaves last", read, input_cycle[tag], distance > 10 ? 1 : 0);
      end
    idle_require("the acceptance of a dropped packet that leaves last", 10, 11);
  endtask

  // packets held at shd, then released with the read moved across the last transfer
  task automatic idle_release(int count, int first_delay, int last_delay);
    bit [127:0] packet;
    status_read_t read;
    int tags[$];
    longint last_out;
    for (int phase = 0; phase < 2; phase++)
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        wait_idle();
        shd_mode = 1;
        tags.delete();
        for (int i = 0; i < count; i++) begin
          packet = tile_packet(KIND_TILE_NOWRITE, 9'(7 * i + delay + 20), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
          tags.push_back(int'(packet[127:110]));
          send(packet);
        end
        wait_cycles(30);
        align(phase);
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            shd_mode = 0;
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            idle_read(read);
          end
        join
        wait_idle();
        last_out = 0;
        foreach (tags[i])
          if (output_cycle[tags[i]] > last_out)
            last_out = output_cycle[tags[i]];
        idle_check($sformatf("the last of %0d held packets leaving on shd", count), read, last_out,
                   (read.edge_index - last_out) >= 2 ? 1 : 0);
      end
    idle_require($sformatf("the last of %0d held packets leaving on shd", count), 1, 2);
  endtask

  // bin switches: acceptance, the marker leaving, and reads in a switch with memory traffic
  task automatic idle_switches();
    bit [127:0] packet;
    status_read_t read;
    status_read_t reads[$];
    int tag;
    int busy_reads;
    bit [11:0] bin;
    bin = 12'd20;

    for (int phase = 0; phase < 2; phase++)
      for (int delay = -3; delay <= 1; delay++) begin
        packet = stimulus.bin(bin, 0, 0);
        bin++;
        tag = int'(packet[127:110]);
        wait_idle();
        align(phase);
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            send(packet);
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            idle_read(read);
          end
        join
        wait_cycles(4);
        idle_check("a bin packet's acceptance", read, input_cycle[tag], (read.edge_index - input_cycle[tag]) >= 2 ? 0 : 1);
        wait_idle();
      end
    idle_require("a bin packet's acceptance", 1, 2);

    for (int phase = 0; phase < 2; phase++)
      for (int delay = -4; delay <= 1; delay++) begin
        packet = stimulus.bin(bin, 0, 0);
        bin++;
        tag = int'(packet[127:110]);
        wait_idle();
        shd_mode = 1;
        send(packet);
        while (shd_valid !== 1'b1)
          wait_cycles(1);
        wait_cycles(4);
        align(phase);
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            shd_mode = 0;
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            idle_read(read);
          end
        join
        wait_idle();
        idle_check("a bin marker leaving on shd", read, output_cycle[tag], (read.edge_index - output_cycle[tag]) >= 2 ? 1 : 0);
      end
    idle_require("a bin marker leaving on shd", 1, 2);

    // reads through a switch that spills and fills
    wait_idle();
    packet = stimulus.bin(12'd2, 1, 1);
    tag = int'(packet[127:110]);
    send(packet);
    send_stream(40, 0);
    busy_reads = 0;
    reads.delete();
    while (!output_cycle.exists(tag)) begin
      idle_read(read);
      reads.push_back(read);
      if (read.data[3])
        busy_reads++;
    end
    foreach (reads[i])
      if (reads[i].edge_index >= input_cycle[tag] + 2 && reads[i].edge_index <= output_cycle[tag] + 1)
        idle_check("a bin packet's acceptance, in its switch", reads[i], input_cycle[tag], 0);
    checks++;
    if (busy_reads == 0)
      fail("no STATUS read during the switch saw it busy");
    wait_idle();
    idle_at_rest("after a switch with spill and fill");
  endtask

  // A bin packet that waits exactly one cycle at the input queue's head, with a tile accepted right
  // behind it, leaves the head empty while that tile is read from the macros, so only the
  // distributor's count shows a packet. The delay is swept to land on that cycle.
  task automatic idle_bin_behind_tile();
    bit [11:0] bin;
    bin = 12'd40;
    for (int delay = 0; delay <= 12; delay++) begin
      wait_idle();
      send(tile_packet(KIND_TILE_NOWRITE, 9'(delay + 60), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS));
      wait_cycles(delay);
      send_bin(bin, 0, 0);
      bin++;
      send(tile_packet(KIND_TILE_NOWRITE, 9'(delay + 80), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS));
    end
    wait_idle();
  endtask

  // commit writes at rest, with the read moved across the write's response
  task automatic idle_commits();
    status_read_t read;
    longint distance;
    for (int phase = 0; phase < 2; phase++)
      for (int delay = -4; delay <= 8; delay++) begin
        wait_idle();
        align(phase);
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            axi_write(REG_COMMIT, 32'd1);
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            idle_read(read);
          end
        join
        distance = read.edge_index - last_write_response;
        idle_check("a COMMIT write's response", read, last_write_response, (distance == 2 || distance == 3) ? 0 : 1);
        checks++;
        if (read.data[0] !== ((distance == 2 || distance == 3) ? 1'b1 : 1'b0))
          fail($sformatf("commit pending reads %b %0d edges after a COMMIT write's response", read.data[0], distance));
        wait_cycles(12);
      end
    idle_require("a COMMIT write's response", 0, 2);
    idle_require("a COMMIT write's response", 2, 4);

    // a commit in traffic
    send_stream(300, 0);
    wait_cycles(100);
    axi_write(REG_COMMIT, 32'd1);
    idle_read(read);
    checks++;
    if (read.data[6] !== 1'b0)
      fail($sformatf("idle bit reads 1 in traffic with a commit (STATUS %h)", read.data));
    wait_commit();
    wait_idle();
    idle_at_rest("after a commit in traffic");
  endtask

  task automatic test_idle();
    status_read_t read;
    power_up();
    idle_at_rest("after power-up");
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();
    for (int i = 0; i < 4; i++)
      idle_at_rest("at rest");

    // in traffic
    send_stream(600, 0);
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      idle_read(read);
      checks++;
      if (read.data[6] !== 1'b0)
        fail($sformatf("idle bit reads 1 in traffic (STATUS %h)", read.data));
    end
    wait_idle();
    idle_at_rest("after traffic");

    idle_lone_packets();
    idle_drop_behind();
    idle_release(1, -4, 2);
    idle_release(6, -2, 8);
    idle_switches();
    idle_bin_behind_tile();
    idle_commits();
    spill_check(12'd3);
  endtask

  // core reset pulses at rest, with the read moved across both of its edges
  task automatic revision_core_resets();
    status_read_t read;
    longint from_fall;
    longint from_rise;
    int expected;
    for (int phase = 0; phase < 2; phase++)
      for (int delay = -3; delay <= 10; delay++) begin
        wait_idle();
        align(phase);
        fork
          begin
            wait_cycles(delay < 0 ? -delay : 0);
            rst_n = 0;
            wait_cycles(6);
            rst_n = 1;
            model.core_reset();
            model.image = u_memory.storage;
          end
          begin
            wait_cycles(delay > 0 ? delay : 0);
            idle_read(read);
          end
        join
        wait_ready();
        from_fall = read.edge_index - core_fall_edge;
        from_rise = read.edge_index - core_rise_edge;
        expected = (from_fall <= 2 || from_rise >= 5) ? 1 : 0;
        if (from_rise < 0)
          idle_check("rst_n falling at rest", read, core_fall_edge, expected);
        else
          idle_check("rst_n rising at rest", read, core_rise_edge, expected);
      end
    idle_require("rst_n falling at rest", 2, 3);
    idle_require("rst_n rising at rest", 4, 5);
  endtask

  // a read presented in the first cycle after each reset ends
  task automatic revision_first_reads();
    status_read_t read;
    bit [31:0] data;
    for (int phase = 0; phase < 2; phase++) begin
      wait_idle();
      align(phase);
      rst_n = 0;
      wait_cycles(8);
      rst_n = 1;
      model.core_reset();
      model.image = u_memory.storage;
      idle_read(read);
      if (read.edge_index - core_rise_edge < 5)
        $display("note: a read presented in the first cycle after rst_n rose has its data %0d edges after the rise",
                 read.edge_index - core_rise_edge);
      idle_check("rst_n rising, first read", read, core_rise_edge, (read.edge_index - core_rise_edge) >= 5 ? 1 : 0);
      axi_read(REG_ID, data);
      checks++;
      if (data !== id_expected)
        fail($sformatf("ID reads %h after a core reset, expected %h", data, id_expected));
      wait_ready();
    end
    idle_require("rst_n rising, first read", 4, 5);
    for (int phase = 0; phase < 2; phase++) begin
      wait_idle();
      align(phase);
      axi_rst_n = 0;
      wait_cycles(8);
      axi_rst_n = 1;
      shadow_config = 0;
      shadow_base = 0;
      shadow_clear = 32'hFFFF_FFFF;
      idle_at_rest("in the first read after an AXI reset at rest");
      axi_read(REG_ID, data);
      checks++;
      if (data !== id_expected)
        fail($sformatf("ID reads %h after an AXI reset, expected %h", data, id_expected));
    end
  endtask

  // each reset alone in mid-traffic
  task automatic revision_traffic_resets();
    status_read_t read;
    status_read_t reads[$];
    bit clearing_idle;
    longint first_after;

    // core reset, with reads throughout
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd5, 0, 0);
    wait_idle();
    send_stream(1500, 0);
    wait_cycles(300);
    fork
      begin
        wait_cycles(20);
        @(negedge clk);
        rst_n = 0;
        wait_cycles(10);
        rst_n = 1;
        model.core_reset();
        model.image = u_memory.storage;
      end
      for (int i = 0; i < 30; i++) begin
        idle_read(read);
        reads.push_back(read);
      end
    join
    first_after = -1;
    foreach (input_cycle[t])
      if (input_cycle[t] > core_rise_edge && (first_after < 0 || input_cycle[t] < first_after))
        first_after = input_cycle[t];
    clearing_idle = 0;
    foreach (reads[i]) begin
      if (first_after >= 0 && reads[i].edge_index >= first_after + 2)
        break;
      if (reads[i].edge_index - core_rise_edge >= 5) begin
        idle_check("rst_n rising in traffic", reads[i], core_rise_edge, 1);
        if (!reads[i].data[2])
          clearing_idle = 1;
      end else begin
        idle_check("rst_n rising in traffic", reads[i], core_rise_edge, 0);
      end
    end
    checks++;
    if (!clearing_idle)
      fail("idle bit never read while the slices clear after a core reset in traffic");
    wait_idle();
    idle_at_rest("after a core reset in traffic");

    // AXI reset, with packets held in the unit behind shd
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd6, 0, 0);
    wait_idle();
    send_stream(800, 0);
    shd_mode = 2;
    wait_cycles(200);
    axi_rst_n = 0;
    wait_cycles(8);
    axi_rst_n = 1;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    idle_read(read);
    checks++;
    if (read.expected != 0 || read.data[6] !== 1'b0 || read.data[0] !== 1'b0)
      fail($sformatf("first read after an AXI reset in traffic: STATUS %h, idle expected %0d", read.data, read.expected));
    shd_mode = 0;
    wait_idle();
    idle_at_rest("after an AXI reset in traffic");
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    spill_check(12'd7);
  endtask

  // Two commits written in a core reset, kept or cleared by an AXI reset. The second is remembered
  // behind the first, so the read is moved across both handshakes after the reset.
  task automatic revision_commit_resets();
    status_read_t read;
    int polls;
    for (int cleared = 0; cleared < 2; cleared++)
      for (int delay = 0; delay <= (cleared ? 1 : 9); delay++) begin
        wait_idle();
        @(negedge clk);
        rst_n = 0;
        wait_cycles(10);
        axi_write(REG_COMMIT, 32'd1);
        axi_write(REG_COMMIT, 32'd1);
        idle_read(read);
        checks++;
        if (read.data[0] !== 1'b1 || read.data[6] !== 1'b0)
          fail($sformatf("commit written in a core reset: STATUS %h", read.data));
        if (cleared) begin
          axi_rst_n = 0;
          wait_cycles(8);
          axi_rst_n = 1;
          shadow_config = 0;
          shadow_base = 0;
          shadow_clear = 32'hFFFF_FFFF;
          idle_read(read);
          checks++;
          if (read.data[0] !== 1'b0 || read.data[6] !== 1'b0)
            fail($sformatf("commit written in a core reset, after an AXI reset: STATUS %h", read.data));
        end
        @(negedge clk);
        rst_n = 1;
        model.core_reset();
        model.image = u_memory.storage;
        wait_cycles(delay);
        polls = 0;
        do begin
          idle_read(read);
          polls++;
          checks++;
          if (read.data[0] === 1'b1 && read.data[6] !== 1'b0)
            fail($sformatf("idle bit reads 1 with a commit pending (STATUS %h)", read.data));
          if (cleared && read.edge_index - core_rise_edge >= 5 && read.data[6] !== 1'b1)
            fail($sformatf("idle bit reads 0 %0d edges after rst_n rose with no commit pending (STATUS %h)",
                           read.edge_index - core_rise_edge, read.data));
        end while ((read.data[6] !== 1'b1 || read.data[0] !== 1'b0) && polls < 20);
        checks++;
        if (read.data[1] !== !cleared)
          fail($sformatf("configuration valid reads %b after commits %s", read.data[1],
                         cleared ? "cleared by an AXI reset" : "written in a core reset"));
        if (!cleared)
          model.commit(shadow_base, shadow_clear[15:0], shadow_clear[31:16], shadow_config[0]);
        wait_ready();
      end
  endtask

  task automatic test_revision();
    bit [31:0] data;
    power_up();

    // identification
    for (int offset = 0; offset < 4; offset++) begin
      axi_read(REG_ID | 12'(offset), data);
      checks++;
      if (data !== id_expected)
        fail($sformatf("ID reads %h, expected %h", data, id_expected));
    end
    fork
      axi_write(REG_ID, ~id_expected);
      axi_read(REG_ID, data);
    join
    checks++;
    if (data !== id_expected)
      fail($sformatf("ID reads %h beside a write to it, expected %h", data, id_expected));
    check_register(REG_ID, id_expected);

    revision_core_resets();
    revision_first_reads();
    revision_traffic_resets();
    revision_commit_resets();
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd8, 0, 0);
    send_stream(200, 0);
    spill_check(12'd9);
  endtask

  // Each reset alone with its ports mid-handshake. The far sides see the reset two edges late, so
  // they still offer transfers at edge F+2 or A+2, which the unit must refuse.
  task automatic test_reset_ports();
    power_up();
    u_memory.reset_lag = 2;
    u_axi.reset_lag = 2;
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd1, 0, 0);
    wait_idle();

    ports_flowing();
    ports_request_waiting();
    ports_fill_beats();
    ports_axi_requests();
    ports_axi_responses();
    ports_test_mode();

    u_memory.reset_lag = 0;
    u_axi.reset_lag = 0;
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd9, 0, 0);
    send_stream(200, 0);
    spill_check(12'd10);
  endtask

  function automatic void require_setup(string name, string missing, bit reached);
    checks++;
    if (!reached)
      fail($sformatf("%s: %s, so the case was not set up", name, missing));
  endfunction

  // end of a core reset that began at the last negedge before F, then the recovery
  task automatic ports_core_reset_end(string name, longint judged_before);
    wait_cycles(8);
    rst_n = 1;
    model.core_reset();
    model.image = u_memory.storage;
    read_shown = 0;
    wait_ready();
    checks++;
    if (!core_third_judged || core_edges_judged - judged_before < 11)
      fail($sformatf("%s: %0d edges of the core reset judged, edge F+2 %s", name, core_edges_judged - judged_before,
                     core_third_judged ? "among them" : "not among them"));
    check_register_file();
    check_status();
  endtask

  task automatic ports_axi_reset_end(string name, longint judged_before);
    wait_cycles(4);
    axi_rst_n = 1;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    check_register_file();
    checks++;
    if (!axi_third_judged || axi_edges_judged - judged_before < 5)
      fail($sformatf("%s: %0d edges of the AXI reset judged, edge A+2 %s", name, axi_edges_judged - judged_before,
                     axi_third_judged ? "among them" : "not among them"));
  endtask

  // input flowing and a packet waiting on shd, whose ready rises at edge F+2
  task automatic ports_flowing();
    string name;
    longint judged;
    int waited;
    name = "core reset with input flowing and a packet waiting on shd";
    shd_mode = 1;
    send_stream(600, 0);
    waited = 0;
    while (!(shd_valid === 1'b1 && ras_valid && ras_ready === 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);

    judged = core_edges_judged;
    rst_n = 0;
    @(negedge clk);
    shd_mode = 0;
    ports_core_reset_end(name, judged);

    require_setup(name, "no ras transfer at edge F", core_at_fall.ras_valid === 1'b1 && core_at_fall.ras_ready === 1'b1);
    require_setup(name, "no packet waiting on shd at edge F",
                  core_at_fall.shd_valid === 1'b1 && core_at_fall.shd_ready === 1'b0);
    require_setup(name, "ras_valid low at edge F+2", core_at_third.ras_valid === 1'b1);
    require_setup(name, "shd_ready low at edge F+2", core_at_third.shd_ready === 1'b1);
    wait_idle();
  endtask

  // a spill write held at mem_req by the far side, which is ready again at edge F+2
  task automatic ports_request_waiting();
    string name;
    longint judged;
    int waited;
    name = "core reset with a spill write waiting on mem_req";
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd2, 0, 0);
    send_stream(400, 0);
    send_bin(12'd3, 1, 1);
    send_stream(100, 0);
    wait_memory_writes(8);
    u_memory.requests_held = 1;
    waited = 0;
    while (!(mem_req_valid === 1'b1 && mem_req_ready === 1'b0) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(2);

    judged = core_edges_judged;
    rst_n = 0;
    @(negedge clk);
    u_memory.requests_held = 0;
    ports_core_reset_end(name, judged);

    require_setup(name, "no request waiting on mem_req at edge F",
                  core_at_fall.mem_req_valid === 1'b1 && core_at_fall.mem_req_ready === 1'b0);
    require_setup(name, "mem_req_ready low at edge F+2", core_at_third.mem_req_ready === 1'b1);
    wait_idle();
  endtask

  // fill beats taken back to back, with the third one after the fall offered at edge F+2
  task automatic ports_fill_beats();
    string name;
    longint judged;
    int waited;
    name = "core reset with fill beats being taken";
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_bin(12'd4, 0, 0);
    send_stream(400, 0);
    send_bin(12'd5, 1, 1);
    send_stream(100, 0);
    waited = 0;
    while (!(mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1 && u_memory.beats.size() >= 3
             && u_memory.beats[2].due <= u_memory.cycle + 2) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end

    judged = core_edges_judged;
    rst_n = 0;
    @(negedge clk);
    ports_core_reset_end(name, judged);

    require_setup(name, "no fill beat taken at edge F",
                  core_at_fall.mem_rsp_valid === 1'b1 && core_at_fall.mem_rsp_ready === 1'b1);
    require_setup(name, "no fill beat offered at edge F+2", core_at_third.mem_rsp_valid === 1'b1);
    wait_idle();
  endtask

  // a write and a read issued after edge A, so that the master presents them at edge A+2
  task automatic ports_axi_requests();
    string name;
    longint judged;
    bit [31:0] data;
    name = "AXI reset with a write and a read presented";
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    send_stream(300, 0);
    @(posedge axi_clk);
    @(negedge clk);

    judged = axi_edges_judged;
    axi_rst_n = 0;
    @(posedge axi_clk);
    @(negedge clk);
    fork
      axi_write(REG_CLEAR, 32'h5555_4444, 4'hF, OKAY, 1);
      axi_read(REG_BASE, data, OKAY, 1);
    join
    ports_axi_reset_end(name, judged);

    require_setup(name, "write address or data not presented at edge A+2",
                  axi_at_third.awvalid === 1'b1 && axi_at_third.wvalid === 1'b1);
    require_setup(name, "read address not presented at edge A+2", axi_at_third.arvalid === 1'b1);
    wait_idle();
  endtask

  // a write response and read data held by the master, which is ready for them at edge A+2
  task automatic ports_axi_responses();
    string name;
    longint judged;
    int waited;
    bit [31:0] data;
    name = "AXI reset with a write response and read data pending";
    send_stream(300, 0);
    u_axi.responses_held = 1;
    fork
      axi_write(REG_CLEAR, 32'h6666_7777, 4'hF, OKAY, 1);
      axi_read(REG_ID, data, OKAY, 1);
      begin
        waited = 0;
        while (!(axi_bvalid === 1'b1 && axi_rvalid === 1'b1) && waited < 50) begin
          @(negedge clk);
          waited++;
        end
        wait_cycles(4);
        @(posedge axi_clk);
        @(negedge clk);
        judged = axi_edges_judged;
        axi_rst_n = 0;
        @(posedge axi_clk);
        @(negedge clk);
        u_axi.responses_held = 0;
      end
    join
    ports_axi_reset_end(name, judged);

    require_setup(name, "no write response pending at edge A",
                  axi_at_fall.bvalid === 1'b1 && axi_at_fall.bready === 1'b0);
    require_setup(name, "no read data pending at edge A", axi_at_fall.rvalid === 1'b1 && axi_at_fall.rready === 1'b0);
    require_setup(name, "axi_bready or axi_rready low at edge A+2",
                  axi_at_third.bready === 1'b1 && axi_at_third.rready === 1'b1);
    wait_idle();
  endtask

  // In test_mode the reset is the pin itself, so the ports are judged from edges F and A. Both pins
  // fall in the cycle in which a packet is offered on shd with shd_ready high, input flows, and the
  // master has just presented a write and a read. test_mode falls only once both synchronizers
  // have seen their pins high again, so that it starts no second reset.
  task automatic ports_test_mode();
    string name;
    longint judged;
    int waited;
    bit [31:0] data;
    bit flowing;
    bit leaving;
    name = "core and AXI reset in test_mode";
    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
    wait_idle();
    test_mode = 1;
    shd_mode = 1;
    send_stream(600, 0);
    waited = 0;
    while (!(shd_valid === 1'b1 && ras_valid && ras_ready === 1'b1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);

    @(posedge axi_clk);
    @(negedge clk);
    fork
      axi_write(REG_CLEAR, 32'h3333_2222, 4'hF, OKAY, 1);
      axi_read(REG_BASE, data, OKAY, 1);
      begin
        @(negedge clk);
        shd_mode = 0;
        @(negedge clk);
        flowing = ras_valid && ras_ready === 1'b1;
        leaving = shd_valid === 1'b1 && shd_ready === 1'b1;
        judged = core_edges_judged;
        rst_n = 0;
        axi_rst_n = 0;
      end
    join
    wait_cycles(6);
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(6);
    test_mode = 0;
    model.core_reset();
    model.image = u_memory.storage;
    read_shown = 0;
    shadow_config = 0;
    shadow_base = 0;
    shadow_clear = 32'hFFFF_FFFF;
    wait_ready();
    check_register_file();
    check_status();

    checks++;
    if (core_edges_judged - judged < 8)
      fail($sformatf("%s: %0d edges of the core reset judged", name, core_edges_judged - judged));
    require_setup(name, "no ras transfer about to take place when rst_n fell", flowing);
    require_setup(name, "no packet about to leave on shd when rst_n fell", leaving);
    require_setup(name, "ras_valid or shd_ready low at edge F",
                  core_at_fall.ras_valid === 1'b1 && core_at_fall.shd_ready === 1'b1);
    require_setup(name, "write or read not presented at edge A",
                  axi_at_fall.awvalid === 1'b1 && axi_at_fall.wvalid === 1'b1 && axi_at_fall.arvalid === 1'b1);
    wait_idle();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "bin_switch": test_bin_switch();
      "functions": test_functions();
      "forward": test_forward();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "short_resets": test_short_resets();
      "review": test_review();
      "review2": test_review2();
      "idle": test_idle();
      "revision": test_revision();
      "reset_ports": test_reset_ports();
      default: fail($sformatf("unknown test %s", name));
    endcase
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
    core_reported = 0;
    core_third_judged = 0;
    core_edges_judged = 0;
    axi_reported = 0;
    axi_third_judged = 0;
    axi_edges_judged = 0;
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
    idle_model = new(model);
    read_data_seen = 0;
    write_response_seen = 0;
    core_pin_before = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    id_expected = ID_VALUE;
    if ($value$plusargs("id=%h", id_expected))
      $display("expected ID %h, from +id", id_expected);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    failures = self_check();
    if (failures != 0)
      fail($sformatf("reference model fails %0d of its own hand-worked cases", failures));

    run_test(test_name);

    // a second test in the same run, from a power-up of its own
    if ($value$plusargs("then=%s", next_name)) begin
      wait_idle();
      run_test(next_name);
      test_name = {test_name, " then ", next_name};
    end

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
