module zcull_plane_update
  import zcull_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         cull_enable,

  // lookup stage
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_kind,
  input  logic [6:0]   lookup_tile,
  input  logic [63:0]  lookup_coverage,
  input  logic [15:0]  lookup_zmin,
  input  logic [15:0]  lookup_zmax,
  input  logic [2:0]   lookup_func,
  input  logic [17:0]  lookup_tag,
  input  logic         lookup_forward_near,
  input  logic         lookup_forward_far,
  input  logic [255:0] stored_state,

  // read stage
  output logic         read_valid,
  output logic [6:0]   read_tile,

  // write-back at the end of the update cycle
  output logic [255:0] next_state,

  // update stage
  output logic         update_valid,
  output logic [1:0]   update_kind,
  output logic [6:0]   update_tile,
  output logic [63:0]  update_mask,
  output logic [15:0]  update_zmin,
  output logic [2:0]   update_func,
  output logic [17:0]  update_tag
);

  // compare rules of one packet, decoded ahead of the state loop
  typedef struct packed {
    logic kill_always;
    logic kill_below;
    logic kill_at_or_below;
    logic kill_above;
    logic kill_at_or_above;
    logic kill_point;
    logic pass_always;
    logic pass_below;
    logic pass_at_or_below;
    logic pass_above;
    logic pass_at_or_above;
    logic cull;
  } rule_t;

  rule_t lookup_rule;
  logic  lookup_writes;
  logic  lookup_keeps;

  always_comb begin
    lookup_writes = lookup_kind == KIND_TILE_WRITE;
    lookup_keeps = lookup_kind == KIND_TILE_KEEP;
    lookup_rule = '0;
    case (lookup_func)
      FUNC_NEVER: begin
        lookup_rule.kill_always = 1'b1;
      end
      FUNC_LESS: begin
        lookup_rule.kill_at_or_above = 1'b1;
        lookup_rule.pass_below = lookup_writes;
      end
      FUNC_EQUAL: begin
        lookup_rule.kill_below = 1'b1;
        lookup_rule.kill_above = 1'b1;
      end
      FUNC_LEQUAL: begin
        lookup_rule.kill_above = 1'b1;
        lookup_rule.pass_at_or_below = lookup_writes;
      end
      FUNC_GREATER: begin
        lookup_rule.kill_at_or_below = 1'b1;
        lookup_rule.pass_above = lookup_writes;
      end
      FUNC_NOTEQUAL: begin
        lookup_rule.kill_point = lookup_zmin == lookup_zmax;
        lookup_rule.pass_below = lookup_writes;
        lookup_rule.pass_above = lookup_writes;
      end
      FUNC_GEQUAL: begin
        lookup_rule.kill_below = 1'b1;
        lookup_rule.pass_at_or_above = lookup_writes;
      end
      default: begin
        lookup_rule.pass_always = lookup_writes;
      end
    endcase
    lookup_rule.cull = cull_enable & ~lookup_keeps;
  end

  // The read register takes the macro word, or the result of the packet two ahead when that
  // packet's write-back met this read at one edge and the macro returned the old state.
  logic [255:0]            result_state;
  logic [255:0]            lookup_state;
  logic [PLANES-1:0][16:0] lookup_width;

  assign lookup_state = lookup_forward_far ? result_state : stored_state;

  // merge widths, ahead of the state loop
  for (genvar p = 0; p < PLANES; p++) begin : g_lookup_width
    assign lookup_width[p] = joined_width(lookup_state[32*p +: 16], lookup_state[32*p+16 +: 16], lookup_zmin, lookup_zmax);
  end

  // read stage registers
  logic         read_clk;
  logic         read_forward;
  logic [255:0] read_state;
  rule_t        read_rule;
  logic [1:0]   read_kind;
  logic [63:0]  read_coverage;
  logic [15:0]  read_zmin;
  logic [15:0]  read_zmax;
  logic [2:0]   read_func;
  logic [17:0]  read_tag;
  logic [PLANES-1:0][16:0] read_width;

  // merge widths for a packet that follows on the same tile
  logic [PLANES-1:0][16:0] kept_width;
  logic [PLANES-1:0][16:0] joined_union_width;
  logic [16:0]             primitive_width;
  logic [PLANES-1:0]       take_primitive;
  logic [PLANES-1:0]       take_union;
  logic [PLANES-1:0][16:0] forward_kept_width;
  logic [PLANES-1:0][16:0] forward_union_width;
  logic [16:0]             forward_primitive_width;
  logic [PLANES-1:0]       forward_take_primitive;
  logic [PLANES-1:0]       forward_take_union;

  zcull_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_state <= lookup_state;
    read_width <= lookup_width;
    forward_kept_width <= kept_width;
    forward_union_width <= joined_union_width;
    forward_primitive_width <= primitive_width;
    forward_take_primitive <= take_primitive;
    forward_take_union <= take_union;
    read_forward <= lookup_forward_near;
    read_rule <= lookup_rule;
    read_kind <= lookup_kind;
    read_tile <= lookup_tile;
    read_coverage <= lookup_coverage;
    read_zmin <= lookup_zmin;
    read_zmax <= lookup_zmax;
    read_func <= lookup_func;
    read_tag <= lookup_tag;
  end

  // state loop: forward the packet directly ahead
  logic [255:0]            state;
  logic [PLANES-1:0][16:0] forward_width;
  logic [PLANES-1:0][16:0] width;

  assign state = read_forward ? result_state : read_state;

  // Merge widths of a forwarded state were formed in the cycle before, for each outcome of
  // each plane, and are chosen here by that cycle's outcome.
  for (genvar p = 0; p < PLANES; p++) begin : g_forward_width
    always_comb begin
      if (forward_take_primitive[p]) begin
        forward_width[p] = forward_primitive_width;
      end else if (forward_take_union[p]) begin
        forward_width[p] = forward_union_width[p];
      end else begin
        forward_width[p] = forward_kept_width[p];
      end
    end
  end

  assign width = read_forward ? forward_width : read_width;

  // Plane compares and occupancy are formed on both candidates, the read register and the
  // result register, and only their one-bit results pass the forward select. This keeps the
  // wide state multiplexer off the front of the loop.
  logic [1:0][255:0]            candidate;
  logic [1:0][PLANES-1:0]       candidate_kill;
  logic [1:0][PLANES-1:0]       candidate_pass;
  logic [1:0][PLANES-1:0]       candidate_below;
  logic [1:0][PLANES-1:0]       candidate_above;
  logic [1:0][PLANES-1:0]       candidate_any;
  logic [1:0][PLANES-1:0]       candidate_covered;
  logic [1:0][PLANES-1:0]       candidate_uncovered;

  assign candidate[0] = read_state;
  assign candidate[1] = result_state;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      logic [15:0] lo;
      logic [15:0] hi;
      logic        zmax_below_lo;
      logic        zmax_at_or_below_lo;
      logic        zmin_above_hi;
      logic        zmin_at_or_above_hi;
      logic        single_point;

      assign lo = candidate[c][32*p +: 16];
      assign hi = candidate[c][32*p+16 +: 16];

      assign zmax_below_lo = read_zmax < lo;
      assign zmax_at_or_below_lo = read_zmax <= lo;
      assign zmin_above_hi = read_zmin > hi;
      assign zmin_at_or_above_hi = read_zmin >= hi;
      assign single_point = (lo == hi) & (read_zmin == lo);

      assign candidate_kill[c][p] = read_rule.kill_always
                                  | (read_rule.kill_below & zmax_below_lo)
                                  | (read_rule.kill_at_or_below & zmax_at_or_below_lo)
                                  | (read_rule.kill_above & zmin_above_hi)
                                  | (read_rule.kill_at_or_above & zmin_at_or_above_hi)
                                  | (read_rule.kill_point & single_point);
      assign candidate_pass[c][p] = read_rule.pass_always
                                  | (read_rule.pass_below & zmax_below_lo)
                                  | (read_rule.pass_at_or_below & zmax_at_or_below_lo)
                                  | (read_rule.pass_above & zmin_above_hi)
                                  | (read_rule.pass_at_or_above & zmin_at_or_above_hi);

      // union with the primitive range
      assign candidate_below[c][p] = read_zmin < lo;
      assign candidate_above[c][p] = read_zmax > hi;

      // occupancy, independent of the verdicts
      logic [SAMPLES-1:0] in_plane;

      for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
        assign in_plane[s] = candidate[c][128 + 2*s +: 2] == p;
      end

      assign candidate_any[c][p] = |in_plane;
      assign candidate_covered[c][p] = |(in_plane & read_coverage);
      assign candidate_uncovered[c][p] = |(in_plane & ~read_coverage);
    end
  end

  // forward select
  logic [PLANES-1:0][15:0] plane_lo;
  logic [PLANES-1:0][15:0] plane_hi;
  logic [PLANES-1:0][15:0] union_lo;
  logic [PLANES-1:0][15:0] union_hi;
  logic [PLANES-1:0]       plane_kill;
  logic [PLANES-1:0]       plane_pass;
  logic [PLANES-1:0]       plane_below;
  logic [PLANES-1:0]       plane_above;
  logic [PLANES-1:0]       any_in_plane;
  logic [PLANES-1:0]       covered_in_plane;
  logic [PLANES-1:0]       uncovered_in_plane;

  assign plane_kill = candidate_kill[read_forward];
  assign plane_pass = candidate_pass[read_forward];
  assign plane_below = candidate_below[read_forward];
  assign plane_above = candidate_above[read_forward];
  assign any_in_plane = candidate_any[read_forward];
  assign covered_in_plane = candidate_covered[read_forward];
  assign uncovered_in_plane = candidate_uncovered[read_forward];

  // verdicts and unions
  logic [PLANES-1:0]       plane_cull;
  logic [PLANES-1:0]       plane_mover;
  logic [PLANES-1:0]       plane_ambiguous;
  logic [PLANES-1:0][1:0]  plane_verdict;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    assign plane_lo[p] = state[32*p +: 16];
    assign plane_hi[p] = state[32*p+16 +: 16];
    assign plane_cull[p] = plane_kill[p] & read_rule.cull;
    assign plane_mover[p] = ~plane_kill[p] & plane_pass[p];
    assign plane_ambiguous[p] = ~plane_kill[p] & ~plane_pass[p];
    assign plane_verdict[p] = {plane_cull[p], plane_mover[p]};
    assign union_lo[p] = plane_below[p] ? read_zmin : plane_lo[p];
    assign union_hi[p] = plane_above[p] ? read_zmax : plane_hi[p];
  end

  // per-sample lookup of the plane verdict
  logic [SAMPLES-1:0][1:0] sample_index;
  logic [SAMPLES-1:0][1:0] sample_verdict;
  logic [SAMPLES-1:0]      sample_mask;
  logic [SAMPLES-1:0]      sample_moves;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
    assign sample_index[s] = state[128 + 2*s +: 2];
    assign sample_verdict[s] = plane_verdict[sample_index[s]];
    assign sample_mask[s] = read_coverage[s] & ~sample_verdict[s][1];
    assign sample_moves[s] = read_coverage[s] & sample_verdict[s][0];
  end

  // widening, movers and free planes
  logic [PLANES-1:0] widen;
  logic [PLANES-1:0] referenced;
  logic [PLANES-1:0] free_plane;
  logic [PLANES-1:0] lowest_free;
  logic              have_mover;
  logic              free_found;

  assign widen = plane_ambiguous & covered_in_plane;
  assign have_mover = |(plane_mover & covered_in_plane);

  for (genvar p = 0; p < PLANES; p++) begin : g_reference
    assign referenced[p] = plane_mover[p] ? uncovered_in_plane[p] : any_in_plane[p];
  end

  assign free_plane = ~referenced;
  assign free_found = |free_plane;
  assign lowest_free = free_plane & ~(free_plane - 1'b1);

  // narrowest union, lowest index on a tie
  logic       one_under_zero;
  logic       two_under_zero;
  logic       two_under_one;
  logic       three_under_zero;
  logic       three_under_one;
  logic       three_under_two;
  logic [3:0] narrowest;

  assign one_under_zero = $signed(width[1]) < $signed(width[0]);
  assign two_under_zero = $signed(width[2]) < $signed(width[0]);
  assign two_under_one = $signed(width[2]) < $signed(width[1]);
  assign three_under_zero = $signed(width[3]) < $signed(width[0]);
  assign three_under_one = $signed(width[3]) < $signed(width[1]);
  assign three_under_two = $signed(width[3]) < $signed(width[2]);

  assign narrowest[0] = ~one_under_zero & ~two_under_zero & ~three_under_zero;
  assign narrowest[1] = one_under_zero & ~two_under_one & ~three_under_one;
  assign narrowest[2] = two_under_zero & two_under_one & ~three_under_two;
  assign narrowest[3] = three_under_zero & three_under_one & three_under_two;

  // target plane of the movers
  logic [PLANES-1:0] target;
  logic [1:0]        target_index;

  assign target = free_found ? lowest_free : narrowest;
  assign target_index = {target[3] | target[2], target[3] | target[1]};
  assign take_primitive = {PLANES{have_mover & free_found}} & target;
  assign take_union = widen | ({PLANES{have_mover & ~free_found}} & target);

  // next tile state
  for (genvar p = 0; p < PLANES; p++) begin : g_next_plane
    always_comb begin
      if (take_primitive[p]) begin
        next_state[32*p +: 32] = {read_zmax, read_zmin};
      end else if (take_union[p]) begin
        next_state[32*p +: 32] = {union_hi[p], union_lo[p]};
      end else begin
        next_state[32*p +: 32] = {plane_hi[p], plane_lo[p]};
      end
    end
  end

  for (genvar s = 0; s < SAMPLES; s++) begin : g_next_index
    assign next_state[128 + 2*s +: 2] = sample_moves[s] ? target_index : sample_index[s];
  end

  // Merge widths of the next state against the range of the packet in the lookup stage, for
  // the case that it follows on the same tile. Each plane ends as it was, as its union with
  // this packet's range, or as this range, and all three widths are kept for the next cycle.
  logic [15:0] both_min;
  logic [15:0] both_max;

  assign both_min = lookup_zmin < read_zmin ? lookup_zmin : read_zmin;
  assign both_max = lookup_zmax > read_zmax ? lookup_zmax : read_zmax;
  assign primitive_width = joined_width(read_zmin, read_zmax, lookup_zmin, lookup_zmax);

  for (genvar p = 0; p < PLANES; p++) begin : g_next_width
    assign kept_width[p] = joined_width(plane_lo[p], plane_hi[p], lookup_zmin, lookup_zmax);
    assign joined_union_width[p] = joined_width(plane_lo[p], plane_hi[p], both_min, both_max);
  end

  // update stage registers
  logic update_clk;

  zcull_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    result_state <= next_state;
    update_mask <= sample_mask;
    update_kind <= read_kind;
    update_tile <= read_tile;
    update_zmin <= read_zmin;
    update_func <= read_func;
    update_tag <= read_tag;
  end

endmodule
