module zcull_merge (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,

  // slice responses
  input  logic [3:0]       response_valid,
  input  logic [3:0][1:0]  response_kind,
  input  logic [3:0][6:0]  response_tile,
  input  logic [3:0][63:0] response_mask,
  input  logic [3:0][15:0] response_zmin,
  input  logic [3:0][2:0]  response_func,
  input  logic [3:0][17:0] response_tag,

  // bin marker
  input  logic             marker_valid,
  input  logic [11:0]      marker_bin,
  input  logic             marker_spill,
  input  logic             marker_fill,
  input  logic [17:0]      marker_tag,

  // output queue
  output logic             push_valid,
  output logic [111:0]     push_data,
  output logic [2:0]       drops,
  output logic             empty
);

  import zcull_pkg::*;

  // a 32-lane slice releases its skid buffer at half rate, so responses bunch more
  localparam int DEPTH = (SLICE_LANES == 32) ? 4 : 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 2 + 7 + 64 + 16 + 3 + 18;

  logic [3:0][POINTER_BITS-1:0] write_pointer;
  logic [3:0][POINTER_BITS-1:0] read_pointer;
  logic [3:0][POINTER_BITS:0]   count;
  logic [3:0]                   keep;
  logic [3:0]                   pending;
  logic [3:0]                   take;
  logic [1:0]                   last;
  logic [1:0]                   chosen;
  logic                         chosen_valid;
  logic [3:0][ENTRY_BITS-1:0]   head_entry;
  logic [ENTRY_BITS-1:0]        selected;

  // responses with an empty mask are dropped here
  always_comb begin
    drops = 3'd0;
    for (int s = 0; s < 4; s++) begin
      keep[s] = response_valid[s] && (response_mask[s] != 64'd0);
      drops = drops + 3'((response_valid[s] && !keep[s]) ? 1 : 0);
      pending[s] = count[s] != '0;
    end
  end

  // entries of each slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clock;

      zcull_clock_gate u_gate (
        .clk(clk),
        .enable(keep[s] && write_pointer[s] == POINTER_BITS'(e)),
        .test_enable(test_mode),
        .gated_clk(entry_clock)
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge entry_clock) begin
        stored <= {response_tag[s], response_func[s], response_zmin[s], response_mask[s], response_tile[s], response_kind[s]};
      end

      assign entry[e] = stored;
    end

    assign head_entry[s] = entry[read_pointer[s]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (keep[s]) begin
          write_pointer[s] <= write_pointer[s] + 1'b1;
        end
        if (take[s]) begin
          read_pointer[s] <= read_pointer[s] + 1'b1;
        end
        count[s] <= count[s] + (POINTER_BITS + 1)'(keep[s]) - (POINTER_BITS + 1)'(take[s]);
      end
    end
  end

  // round robin after the last slice served
  always_comb begin
    chosen = last;
    chosen_valid = 1'b0;
    for (int unsigned step = 1; step <= 4; step++) begin
      if (!chosen_valid && pending[last + 2'(step)]) begin
        chosen = last + 2'(step);
        chosen_valid = 1'b1;
      end
    end
    take = 4'd0;
    if (chosen_valid && !marker_valid) begin
      take[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 2'd3;
    end else if (chosen_valid && !marker_valid) begin
      last <= chosen;
    end
  end

  // global tile and bin marker
  assign selected = head_entry[chosen];
  assign push_valid = marker_valid || chosen_valid;
  assign empty = pending == 4'd0;

  always_comb begin
    if (marker_valid) begin
      push_data = '0;
      push_data[OUT_KIND_LSB +: 2] = KIND_BIN;
      push_data[OUT_MASK_LSB +: 12] = marker_bin;
      push_data[OUT_MASK_LSB + 12] = marker_spill;
      push_data[OUT_MASK_LSB + 13] = marker_fill;
      push_data[OUT_TAG_LSB +: 18] = marker_tag;
    end else begin
      push_data[OUT_KIND_LSB +: 2] = selected[1:0];
      push_data[OUT_TILE_LSB +: 9] = {selected[8:2], chosen};
      push_data[OUT_MASK_LSB +: 64] = selected[72:9];
      push_data[OUT_ZMIN_LSB +: 16] = selected[88:73];
      push_data[OUT_FUNC_LSB +: 3] = selected[91:89];
      push_data[OUT_TAG_LSB +: 18] = selected[109:92];
    end
  end

  // the distributor keeps the merge from overflowing
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(keep[s] && !take[s] && count[s] == (POINTER_BITS + 1)'(DEPTH)));
      end
      assert (!(marker_valid && !empty));
    end
  end

endmodule
