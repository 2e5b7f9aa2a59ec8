module zcull_bin_engine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             test_mode,

  // switch command
  input  logic             start,
  input  logic [11:0]      start_bin,
  input  logic             start_spill,
  input  logic             start_fill,
  output logic             done,
  output logic             busy,

  // working configuration and held identity
  input  logic             config_valid,
  input  logic [26:0]      config_base,
  input  logic [15:0]      config_clear_lo,
  input  logic [15:0]      config_clear_hi,
  input  logic             config_cull_enable,
  output logic             held_valid,
  output logic [11:0]      held_bin,

  // slice state ports
  output logic [3:0]       spill_valid,
  output logic [3:0][8:0]  spill_addr,
  input  logic [3:0]       spill_data_valid,
  input  logic [3:0][63:0] spill_data,
  output logic [3:0]       fill_valid,
  output logic [3:0][8:0]  fill_addr,
  output logic [3:0][63:0] fill_data,
  output logic             bin_clear,
  output logic [15:0]      bin_clear_lo,
  output logic [15:0]      bin_clear_hi,
  output logic             bin_cull_enable,
  input  logic [3:0]       busy_copy,

  // memory stream
  output logic             mem_req_valid,
  input  logic             mem_req_ready,
  output logic             mem_req_write,
  output logic [31:0]      mem_req_addr,
  output logic [3:0]       mem_req_len,
  output logic [255:0]     mem_req_data,
  input  logic             mem_rsp_valid,
  output logic             mem_rsp_ready,
  input  logic [255:0]     mem_rsp_data
);

  // spill beats that may be read from the slices ahead of the memory
  localparam int SPILL_DEPTH = 8;
  localparam int SPILL_POINTER_BITS = $clog2(SPILL_DEPTH);
  localparam logic [9:0] TILES = 10'd512;
  localparam logic [9:0] LAST_STEP = 10'd514;
  localparam logic [5:0] READS = 6'd32;

  logic [26:0] held_base;
  logic        spill_on;
  logic        fill_on;
  logic        clear_pending;
  logic        clear_wait;
  logic [2:0]  clear_ignore;

  logic keep;
  logic do_spill;
  logic do_fill;
  logic do_clear;
  logic begin_switch;
  logic finished;

  // switch decision
  assign begin_switch = start && !busy;
  assign keep = start_fill && config_valid && held_valid && held_base == config_base && held_bin == start_bin;
  assign do_spill = start_spill && held_valid && !keep;
  assign do_fill = start_fill && config_valid && !keep;
  assign do_clear = !keep && !do_fill;

  // spill reads, staggered so that one tile completes each step
  logic [9:0]                    step;
  logic [SPILL_POINTER_BITS:0]   reserved;
  logic                          step_completes;
  logic                          advance;
  logic [3:0][9:0]               slice_step;
  logic [3:0]                    issue;
  logic                          write_accepted;
  logic                          write_counted;

  assign step_completes = step >= 10'd3;
  assign advance = busy && spill_on && step <= LAST_STEP && (!step_completes || reserved < (SPILL_POINTER_BITS + 1)'(SPILL_DEPTH));
  assign write_accepted = request_taken && mem_req_write;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_step[s] = step - 10'(s);
      issue[s] = advance && step >= 10'(s) && slice_step[s] < TILES;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spill_valid <= 4'd0;
    end else begin
      spill_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      spill_addr[s] <= slice_step[s][8:0];
    end
  end

  // spill words into beats
  logic [3:0][1:0]   word_count;
  logic [3:0][191:0] gathered;
  logic [3:0]        completes;
  logic [1:0]        completing_slice;
  logic [9:0]        completed;

  always_comb begin
    completing_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      completes[s] = spill_data_valid[s] && word_count[s] == 2'd3;
      if (completes[s]) begin
        completing_slice = 2'(s);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_gather
    logic gather_clock;

    zcull_clock_gate u_gate (
      .clk(clk),
      .enable(spill_data_valid[s] && word_count[s] != 2'd3),
      .test_enable(test_mode),
      .gated_clk(gather_clock)
    );

    logic [191:0] words;

    always_ff @(posedge gather_clock) begin
      words <= {spill_data[s], words[191:64]};
    end

    assign gathered[s] = words;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || begin_switch) begin
      word_count <= '0;
      completed <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (spill_data_valid[s]) begin
          word_count[s] <= word_count[s] + 2'd1;
        end
      end
      if (completes != 4'd0) begin
        completed <= completed + 10'd1;
      end
    end
  end

  // beat queue toward the memory
  logic [SPILL_DEPTH-1:0][255:0]  beat;
  logic [SPILL_POINTER_BITS-1:0]  beat_write;
  logic [SPILL_POINTER_BITS-1:0]  beat_read;
  logic [SPILL_POINTER_BITS:0]    beat_count;
  logic [255:0]                   completed_beat;
  logic                           load_read;
  logic                           load_write;
  logic                           request_free;
  logic                           request_taken;
  logic                           skid_valid;
  logic                           read_allowed;
  logic [9:0]                     accepted;
  logic [5:0]                     reads_issued;
  logic [31:0]                    write_address;
  logic [31:0]                    read_address;

  assign completed_beat = {spill_data[completing_slice], gathered[completing_slice]};

  for (genvar e = 0; e < SPILL_DEPTH; e++) begin : g_beat
    logic beat_clock;

    zcull_clock_gate u_gate (
      .clk(clk),
      .enable(completes != 4'd0 && beat_write == SPILL_POINTER_BITS'(e)),
      .test_enable(test_mode),
      .gated_clk(beat_clock)
    );

    logic [255:0] stored;

    always_ff @(posedge beat_clock) begin
      stored <= completed_beat;
    end

    assign beat[e] = stored;
  end

  // read k waits until the spill beats of its own 16 tiles were accepted; a request is loaded
  // while the request slice's skid register is free
  assign request_free = !skid_valid;
  assign read_allowed = busy && fill_on && reads_issued < READS && (!spill_on || {1'b0, accepted} >= {1'b0, reads_issued + 6'd1, 4'd0});
  assign load_read = request_free && read_allowed;
  assign load_write = request_free && !read_allowed && beat_count != '0;

  always_ff @(posedge clk) begin
    if (!reset_n || begin_switch) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
      reserved <= '0;
      step <= '0;
      accepted <= '0;
      reads_issued <= '0;
    end else begin
      if (completes != 4'd0) begin
        beat_write <= beat_write + 1'b1;
      end
      if (load_write) begin
        beat_read <= beat_read + 1'b1;
      end
      beat_count <= beat_count + (SPILL_POINTER_BITS + 1)'(completes != 4'd0) - (SPILL_POINTER_BITS + 1)'(load_write);
      reserved <= reserved + (SPILL_POINTER_BITS + 1)'(advance && step_completes) - (SPILL_POINTER_BITS + 1)'(write_counted);
      if (advance) begin
        step <= step + 10'd1;
      end
      if (write_counted) begin
        accepted <= accepted + 10'd1;
      end
      if (load_read) begin
        reads_issued <= reads_issued + 6'd1;
      end
    end
  end

  // accepted beats are counted a cycle late, to keep mem_req_ready off the counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_counted <= 1'b0;
    end else begin
      write_counted <= write_accepted;
    end
  end

  // Request slice: the port register and a skid register behind it. The port is driven from the
  // port register alone, gated by the synchronized reset. mem_req_ready reaches only the two
  // registers' clock gate enables and the valid registers, so the wide registers and the request
  // logic's counters load on registered state (a free skid register). A request loaded while the port
  // register is free or being taken goes to the port register, so it reaches the port at the next
  // edge, and one loaded while the port waits goes to the skid register. The port register takes the
  // skid register's request first.
  localparam int REQUEST_BITS = 1 + 32 + 4 + 256;

  logic                    mem_req_valid_reg;
  logic                    request_load;
  logic                    port_load;
  logic                    skid_load;
  logic [REQUEST_BITS-1:0] next_request;
  logic [REQUEST_BITS-1:0] skid_request;
  logic [REQUEST_BITS-1:0] port_request;
  logic                    port_clock;
  logic                    skid_clock;

  assign mem_req_valid = mem_req_valid_reg && port_reset_n;
  assign request_load = load_read || load_write;
  assign request_taken = mem_req_valid_reg && mem_req_ready;
  assign port_load = (!mem_req_valid_reg || mem_req_ready) && (skid_valid || request_load);
  assign skid_load = request_load && mem_req_valid_reg && !mem_req_ready;
  assign next_request = {load_write, load_read ? read_address : write_address, load_read ? 4'd15 : 4'd0, beat[beat_read]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_req_valid_reg <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!mem_req_valid_reg || mem_req_ready) begin
        mem_req_valid_reg <= skid_valid || request_load;
      end
      if (skid_valid) begin
        skid_valid <= !mem_req_ready;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  zcull_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_request <= next_request;
  end

  zcull_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(test_mode),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_request <= skid_valid ? skid_request : next_request;
  end

  assign {mem_req_write, mem_req_addr, mem_req_len, mem_req_data} = port_request;

  always_ff @(posedge clk) begin
    if (begin_switch) begin
      write_address <= {held_base, 5'd0} + {6'd0, held_bin, 14'd0};
      read_address <= {config_base, 5'd0} + {6'd0, start_bin, 14'd0};
    end else begin
      if (load_write) begin
        write_address <= write_address + 32'd32;
      end
      if (load_read) begin
        read_address <= read_address + 32'd512;
      end
    end
  end

  // fill beats, registered at the port, then one word a cycle into each slice
  logic         mem_rsp_ready_reg;
  logic         response_valid;
  logic [255:0] response_data;
  logic         response_clock;
  logic [9:0]   received;
  logic [9:0]   filled;
  logic         fill_complete;

  assign mem_rsp_ready = mem_rsp_ready_reg && port_reset_n;

  zcull_clock_gate u_response_gate (
    .clk(clk),
    .enable(mem_rsp_ready_reg),
    .test_enable(test_mode),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= mem_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_rsp_ready_reg <= 1'b0;
      response_valid <= 1'b0;
      received <= '0;
      filled <= '0;
    end else if (begin_switch) begin
      mem_rsp_ready_reg <= do_fill;
      response_valid <= 1'b0;
      received <= '0;
      filled <= '0;
    end else begin
      mem_rsp_ready_reg <= mem_rsp_ready_reg && !(mem_rsp_valid && received == TILES - 10'd1);
      response_valid <= mem_rsp_valid && mem_rsp_ready_reg;
      if (mem_rsp_valid && mem_rsp_ready_reg) begin
        received <= received + 10'd1;
      end
      if (response_valid) begin
        filled <= filled + 10'd1;
      end
    end
  end

  logic [3:0][1:0]   fill_left;
  logic [3:0]        fill_load;

  for (genvar s = 0; s < 4; s++) begin : g_fill
    logic fill_clock;

    assign fill_load[s] = response_valid && filled[1:0] == 2'(s);

    zcull_clock_gate u_gate (
      .clk(clk),
      .enable(fill_load[s] || fill_left[s] != 2'd0),
      .test_enable(test_mode),
      .gated_clk(fill_clock)
    );

    logic [255:0] words;

    // the low word is on the port, the rest shift down behind it
    always_ff @(posedge fill_clock) begin
      if (fill_load[s]) begin
        words <= response_data;
      end else begin
        words <= {64'd0, words[255:64]};
      end
    end

    assign fill_data[s] = words[63:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_valid[s] <= 1'b0;
        fill_left[s] <= 2'd0;
      end else if (fill_load[s]) begin
        fill_valid[s] <= 1'b1;
        fill_left[s] <= 2'd3;
        fill_addr[s] <= {filled[8:2], 2'd0};
      end else if (fill_left[s] != 2'd0) begin
        fill_left[s] <= fill_left[s] - 2'd1;
        fill_addr[s][1:0] <= fill_addr[s][1:0] + 2'd1;
      end else begin
        fill_valid[s] <= 1'b0;
      end
    end
  end

  assign fill_complete = filled == TILES && fill_left == '0 && fill_valid == 4'd0;

  // clear after the last spill word has left the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_clear <= 1'b0;
      clear_pending <= 1'b0;
      clear_wait <= 1'b0;
      clear_ignore <= 3'd0;
    end else if (begin_switch) begin
      bin_clear <= 1'b0;
      clear_pending <= do_clear;
      clear_wait <= 1'b0;
    end else begin
      bin_clear <= 1'b0;
      if (clear_pending && (!spill_on || completed == TILES)) begin
        bin_clear <= 1'b1;
        clear_pending <= 1'b0;
        clear_wait <= 1'b1;
        clear_ignore <= 3'd6;
      end else if (clear_ignore != 3'd0) begin
        clear_ignore <= clear_ignore - 3'd1;
      end else if (busy_copy == 4'd0) begin
        clear_wait <= 1'b0;
      end
    end
  end

  // switch state
  assign finished = busy && (!spill_on || accepted == TILES) && (!fill_on || fill_complete) && !clear_pending && !clear_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      spill_on <= 1'b0;
      fill_on <= 1'b0;
      held_valid <= 1'b0;
      held_base <= '0;
      held_bin <= '0;
      bin_cull_enable <= 1'b0;
      bin_clear_lo <= 16'h0000;
      bin_clear_hi <= 16'hFFFF;
    end else if (begin_switch) begin
      busy <= 1'b1;
      done <= 1'b0;
      spill_on <= do_spill;
      fill_on <= do_fill;
      bin_cull_enable <= config_valid && config_cull_enable;
      bin_clear_lo <= config_valid ? config_clear_lo : 16'h0000;
      bin_clear_hi <= config_valid ? config_clear_hi : 16'hFFFF;
      if (!keep) begin
        held_valid <= config_valid;
        held_base <= config_base;
        held_bin <= start_bin;
      end
    end else begin
      done <= finished;
      if (finished) begin
        busy <= 1'b0;
      end
    end
  end

  // the slices return spill words with one latency, so beats complete one at a time
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ($onehot0(completes));
      assert (!(skid_valid && !mem_req_valid_reg));
      assert (!(completes != 4'd0 && beat_count == (SPILL_POINTER_BITS + 1)'(SPILL_DEPTH)));
    end
  end

endmodule
