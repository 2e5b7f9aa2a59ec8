package zcull_model_pkg;

  import zcull_pkg::*;

  typedef enum int {
    VERDICT_KILL,
    VERDICT_PASS,
    VERDICT_AMBIG,
    VERDICT_KEEP
  } verdict_t;

  typedef bit [255:0] tile_state_t;

  typedef struct {
    bit [111:0] data;
    int epoch;
  } expected_output_t;

  typedef struct {
    bit [31:0] address;
    bit [255:0] data;
  } expected_write_t;

  typedef struct {
    bit [31:0] address;
    bit [3:0] length;
    longint writes_needed;
  } expected_read_t;

  // tile state fields
  function automatic bit [15:0] plane_lo(tile_state_t state, int plane);
    return state[32 * plane +: 16];
  endfunction

  function automatic bit [15:0] plane_hi(tile_state_t state, int plane);
    return state[32 * plane + 16 +: 16];
  endfunction

  function automatic bit [1:0] sample_index(tile_state_t state, int sample);
    return state[128 + 2 * sample +: 2];
  endfunction

  function automatic tile_state_t cleared_state(bit [15:0] clear_lo, bit [15:0] clear_hi);
    tile_state_t state;
    state = '0;
    state[15:0] = clear_lo;
    state[31:16] = clear_hi;
    return state;
  endfunction

  function automatic tile_state_t make_state(bit [15:0] lo[4], bit [15:0] hi[4], bit [1:0] index[64]);
    tile_state_t state;
    for (int p = 0; p < 4; p++) begin
      state[32 * p +: 16] = lo[p];
      state[32 * p + 16 +: 16] = hi[p];
    end
    for (int s = 0; s < 64; s++)
      state[128 + 2 * s +: 2] = index[s];
    return state;
  endfunction

  // verdicts
  function automatic verdict_t function_verdict(bit [2:0] func, bit [15:0] lo, bit [15:0] hi,
                                                bit [15:0] zmin, bit [15:0] zmax);
    bit kill;
    bit pass;
    kill = 0;
    pass = 0;
    case (func)
      FUNC_NEVER: kill = 1;
      FUNC_LESS: begin
        kill = zmin >= hi;
        pass = zmax < lo;
      end
      FUNC_EQUAL: kill = (zmax < lo) || (zmin > hi);
      FUNC_LEQUAL: begin
        kill = zmin > hi;
        pass = zmax <= lo;
      end
      FUNC_GREATER: begin
        kill = zmax <= lo;
        pass = zmin > hi;
      end
      FUNC_NOTEQUAL: begin
        kill = (zmin == zmax) && (lo == hi) && (zmin == lo);
        pass = (zmax < lo) || (zmin > hi);
      end
      FUNC_GEQUAL: begin
        kill = zmax < lo;
        pass = zmin >= hi;
      end
      default: pass = 1;
    endcase
    if (kill)
      return VERDICT_KILL;
    if (pass)
      return VERDICT_PASS;
    return VERDICT_AMBIG;
  endfunction

  function automatic verdict_t plane_verdict(bit [1:0] kind, bit [2:0] func, bit [15:0] lo, bit [15:0] hi,
                                             bit [15:0] zmin, bit [15:0] zmax);
    verdict_t verdict;
    verdict = function_verdict(func, lo, hi, zmin, zmax);
    if (kind != KIND_TILE_WRITE && verdict == VERDICT_PASS)
      verdict = VERDICT_AMBIG;
    if (kind == KIND_TILE_KEEP && verdict == VERDICT_KILL)
      verdict = VERDICT_KEEP;
    return verdict;
  endfunction

  // outcome counts
  class zcull_update_counts;
    longint kills;
    longint culled_samples;
    longint passes;
    longint ambiguous;
    longint keeps;
    longint widened;
    longint allocated;
    longint merged;
    longint dropped;
    int func_seen[8];
    int kind_seen[4];
  endclass

  // tile update
  function automatic tile_state_t tile_update(tile_state_t state, bit [1:0] kind, bit [63:0] coverage,
                                              bit [15:0] zmin, bit [15:0] zmax, bit [2:0] func,
                                              bit cull_enable, output bit [63:0] mask,
                                              input zcull_update_counts counts = null);
    bit [15:0] lo[4];
    bit [15:0] hi[4];
    bit [1:0] index[64];
    verdict_t verdict[4];
    bit widen[4];
    bit referenced[4];
    bit mover[64];
    bit any_mover;
    int chosen;
    int best_width;
    int width;

    for (int p = 0; p < 4; p++) begin
      lo[p] = plane_lo(state, p);
      hi[p] = plane_hi(state, p);
      verdict[p] = plane_verdict(kind, func, lo[p], hi[p], zmin, zmax);
      widen[p] = 0;
      referenced[p] = 0;
    end
    for (int s = 0; s < 64; s++)
      index[s] = sample_index(state, s);

    // trimmed mask
    for (int s = 0; s < 64; s++)
      mask[s] = coverage[s] && !(verdict[index[s]] == VERDICT_KILL && cull_enable);

    // widening
    for (int s = 0; s < 64; s++)
      if (coverage[s] && verdict[index[s]] == VERDICT_AMBIG)
        widen[index[s]] = 1;
    for (int p = 0; p < 4; p++)
      if (widen[p]) begin
        lo[p] = (zmin < lo[p]) ? zmin : lo[p];
        hi[p] = (zmax > hi[p]) ? zmax : hi[p];
      end

    // movers
    any_mover = 0;
    for (int s = 0; s < 64; s++) begin
      mover[s] = coverage[s] && verdict[index[s]] == VERDICT_PASS;
      any_mover |= mover[s];
      if (!mover[s])
        referenced[index[s]] = 1;
    end
    chosen = -1;
    if (any_mover) begin
      for (int p = 3; p >= 0; p--)
        if (!referenced[p])
          chosen = p;
      if (chosen >= 0) begin
        lo[chosen] = zmin;
        hi[chosen] = zmax;
        if (counts != null)
          counts.allocated++;
      end else begin
        best_width = 1 << 17;
        for (int p = 0; p < 4; p++) begin
          width = int'((zmax > hi[p]) ? zmax : hi[p]) - int'((zmin < lo[p]) ? zmin : lo[p]);
          if (width < best_width) begin
            best_width = width;
            chosen = p;
          end
        end
        lo[chosen] = (zmin < lo[chosen]) ? zmin : lo[chosen];
        hi[chosen] = (zmax > hi[chosen]) ? zmax : hi[chosen];
        if (counts != null)
          counts.merged++;
      end
      for (int s = 0; s < 64; s++)
        if (mover[s])
          index[s] = chosen[1:0];
    end

    if (counts != null) begin
      counts.func_seen[func]++;
      counts.kind_seen[kind]++;
      for (int p = 0; p < 4; p++)
        counts.widened += widen[p];
      for (int s = 0; s < 64; s++)
        if (coverage[s])
          case (verdict[sample_index(state, s)])
            VERDICT_KILL: begin
              counts.kills++;
              if (cull_enable)
                counts.culled_samples++;
            end
            VERDICT_PASS: counts.passes++;
            VERDICT_AMBIG: counts.ambiguous++;
            default: counts.keeps++;
          endcase
      if (mask == 0)
        counts.dropped++;
    end

    return make_state(lo, hi, index);
  endfunction

  // Memory never written reads as this hash of the address, with each plane ordered, so that a
  // fill of an unused bin is repeatable in the model and the memory.
  function automatic bit [255:0] unwritten_beat(bit [31:0] address);
    bit [255:0] beat;
    bit [31:0] hash;
    bit [15:0] first;
    bit [15:0] second;
    hash = address ^ 32'h9E3779B9;
    for (int w = 0; w < 8; w++) begin
      hash = hash ^ (hash << 13);
      hash = hash ^ (hash >> 17);
      hash = hash ^ (hash << 5);
      beat[32 * w +: 32] = hash;
    end
    for (int p = 0; p < 4; p++) begin
      first = beat[32 * p +: 16];
      second = beat[32 * p + 16 +: 16];
      beat[32 * p +: 16] = (first < second) ? first : second;
      beat[32 * p + 16 +: 16] = (first < second) ? second : first;
    end
    return beat;
  endfunction

  function automatic bit [31:0] tile_address(bit [31:0] base, bit [11:0] bin, int tile);
    return base + {bin, 14'd0} + 32'(tile * 32);
  endfunction

  function automatic bit [111:0] output_packet(bit [1:0] kind, bit [8:0] tile, bit [63:0] mask,
                                               bit [15:0] zmin, bit [2:0] func, bit [17:0] tag);
    return {tag, func, zmin, mask, tile, kind};
  endfunction

  // a tile's next state after one packet, for stimulus that depends on it
  class zcull_tile_preview;
    function tile_state_t apply(tile_state_t state, bit [127:0] packet);
      bit [63:0] mask;
      return tile_update(state, packet[1:0], packet[74:11], packet[90:75], packet[106:91], packet[109:107], 1, mask);
    endfunction
  endclass

  class zcull_model;

    tile_state_t tiles[512];
    bit [255:0] image[bit [26:0]];

    // configuration and identity
    bit working_valid;
    bit [31:0] working_base;
    bit [15:0] working_clear_lo;
    bit [15:0] working_clear_hi;
    bit working_cull;
    bit held_valid;
    bit [31:0] held_base;
    bit [11:0] held_bin;
    bit cull_enable;

    longint tile_count;
    longint cull_count;
    zcull_update_counts counts;
    int switches;
    int keeps;
    int spills;
    int fills;
    int clears;

    // expectations
    bit [127:0] inputs[$];
    bit hold;
    expected_output_t tile_queue[512][$];
    expected_output_t markers[$];
    int pending_in_epoch[int];
    int input_epoch;
    int output_epoch;
    expected_write_t writes[$];
    expected_read_t reads[$];
    longint writes_expected;
    longint writes_seen;
    string last_error;

    function new();
      counts = new();
      core_reset();
    endfunction

    // core reset
    function void core_reset();
      for (int t = 0; t < 512; t++) begin
        tiles[t] = cleared_state(16'h0000, 16'hFFFF);
        tile_queue[t].delete();
      end
      working_valid = 0;
      held_valid = 0;
      cull_enable = 0;
      tile_count = 0;
      cull_count = 0;
      inputs.delete();
      markers.delete();
      pending_in_epoch.delete();
      input_epoch = 0;
      output_epoch = 0;
      writes.delete();
      reads.delete();
      writes_expected = 0;
      writes_seen = 0;
      hold = 0;
    endfunction

    function void commit(bit [31:0] base, bit [15:0] clear_lo, bit [15:0] clear_hi, bit cull);
      working_valid = 1;
      working_base = {base[31:5], 5'd0};
      working_clear_lo = clear_lo;
      working_clear_hi = clear_hi;
      working_cull = cull;
    endfunction

    function bit [255:0] read_image(bit [31:0] address);
      if (image.exists(address[31:5]))
        return image[address[31:5]];
      return unwritten_beat({address[31:5], 5'd0});
    endfunction

    function void accept(bit [127:0] packet);
      inputs.push_back(packet);
      advance();
    endfunction

    function void advance();
      while (!hold && inputs.size() > 0)
        process(inputs.pop_front());
    endfunction

    function void process(bit [127:0] packet);
      bit [1:0] kind;
      kind = packet[1:0];
      if (kind == KIND_BIN)
        bin_switch(packet[22:11], packet[23], packet[24], packet[127:110]);
      else
        tile_packet(packet);
    endfunction

    function void tile_packet(bit [127:0] packet);
      bit [1:0] kind;
      bit [8:0] tile;
      bit [63:0] mask;
      expected_output_t expected;
      kind = packet[1:0];
      tile = packet[10:2];
      tiles[tile] = tile_update(tiles[tile], kind, packet[74:11], packet[90:75], packet[106:91],
                                packet[109:107], cull_enable, mask, counts);
      tile_count++;
      if (mask == 0) begin
        cull_count++;
        return;
      end
      expected.data = output_packet(kind, tile, mask, packet[90:75], packet[109:107], packet[127:110]);
      expected.epoch = input_epoch;
      tile_queue[tile].push_back(expected);
      if (pending_in_epoch.exists(input_epoch))
        pending_in_epoch[input_epoch]++;
      else
        pending_in_epoch[input_epoch] = 1;
    endfunction

    function void bin_switch(bit [11:0] bin, bit spill, bit fill, bit [17:0] tag);
      bit keep;
      bit do_spill;
      bit do_fill;
      bit do_clear;
      bit [31:0] address;
      expected_write_t write;
      expected_read_t read;
      expected_output_t marker;
      longint spill_start;

      keep = fill && working_valid && held_valid && held_base == working_base && held_bin == bin;
      do_spill = spill && held_valid && !keep;
      do_fill = fill && working_valid && !keep;
      do_clear = !keep && !do_fill;
      switches++;
      keeps += keep;

      spill_start = writes_expected;
      if (do_spill) begin
        spills++;
        for (int t = 0; t < 512; t++) begin
          write.address = tile_address(held_base, held_bin, t);
          write.data = tiles[t];
          writes.push_back(write);
          image[write.address[31:5]] = tiles[t];
          writes_expected++;
        end
      end

      if (do_fill) begin
        fills++;
        for (int k = 0; k < 32; k++) begin
          read.address = tile_address(working_base, bin, 16 * k);
          read.length = 4'd15;
          read.writes_needed = do_spill ? spill_start + 16 * (k + 1) : 0;
          reads.push_back(read);
        end
        for (int t = 0; t < 512; t++)
          tiles[t] = read_image(tile_address(working_base, bin, t));
      end

      if (do_clear) begin
        clears++;
        for (int t = 0; t < 512; t++)
          tiles[t] = working_valid ? cleared_state(working_clear_lo, working_clear_hi)
                                   : cleared_state(16'h0000, 16'hFFFF);
      end

      cull_enable = working_valid ? working_cull : 0;
      if (!keep) begin
        held_valid = working_valid;
        held_base = working_base;
        held_bin = bin;
      end

      marker.data = '0;
      marker.data[1:0] = KIND_BIN;
      marker.data[22:11] = bin;
      marker.data[23] = spill;
      marker.data[24] = fill;
      marker.data[111:94] = tag;
      marker.epoch = input_epoch;
      markers.push_back(marker);
      input_epoch++;
    endfunction

    // output check
    function bit check_output(bit [111:0] data);
      bit [8:0] tile;
      expected_output_t expected;
      advance();
      if (data[1:0] == KIND_BIN) begin
        if (markers.size() == 0) begin
          last_error = $sformatf("unexpected bin marker %h", data);
          return 0;
        end
        expected = markers[0];
        if (pending_in_epoch.exists(output_epoch) && pending_in_epoch[output_epoch] > 0) begin
          last_error = $sformatf("bin marker %h overtakes %0d earlier responses", data,
                                 pending_in_epoch[output_epoch]);
          return 0;
        end
        if (data != expected.data) begin
          last_error = $sformatf("bin marker %h, expected %h", data, expected.data);
          return 0;
        end
        void'(markers.pop_front());
        output_epoch++;
        return 1;
      end
      tile = data[10:2];
      if (tile_queue[tile].size() == 0) begin
        last_error = $sformatf("unexpected output on tile %0d: %h", tile, data);
        return 0;
      end
      expected = tile_queue[tile][0];
      if (expected.epoch != output_epoch) begin
        last_error = $sformatf("output on tile %0d ahead of its bin marker: %h", tile, data);
        return 0;
      end
      if (expected.data != data) begin
        last_error = $sformatf("tile %0d output %h, expected %h (mask seen %h, expected %h)", tile, data,
                               expected.data, data[74:11], expected.data[74:11]);
        return 0;
      end
      void'(tile_queue[tile].pop_front());
      pending_in_epoch[output_epoch]--;
      return 1;
    endfunction

    function bit check_write(bit [31:0] address, bit [3:0] length, bit [255:0] data);
      expected_write_t expected;
      advance();
      if (writes.size() == 0) begin
        last_error = $sformatf("unexpected memory write at %h", address);
        return 0;
      end
      expected = writes.pop_front();
      writes_seen++;
      if (address != expected.address || length != 0) begin
        last_error = $sformatf("memory write at %h length %0d, expected %h length 0", address, length,
                               expected.address);
        return 0;
      end
      if (data != expected.data) begin
        last_error = $sformatf("memory write at %h: data %h, expected %h", address, data, expected.data);
        return 0;
      end
      return 1;
    endfunction

    // read issue order
    function bit check_read_issue(bit [31:0] address);
      advance();
      if (reads.size() == 0) begin
        last_error = $sformatf("unexpected memory read at %h", address);
        return 0;
      end
      if (writes_seen < reads[0].writes_needed) begin
        last_error = $sformatf("memory read at %h issued after %0d spill beats, needs %0d", address,
                               writes_seen, reads[0].writes_needed);
        return 0;
      end
      return 1;
    endfunction

    function bit check_read(bit [31:0] address, bit [3:0] length);
      expected_read_t expected;
      advance();
      if (reads.size() == 0) begin
        last_error = $sformatf("unexpected memory read at %h", address);
        return 0;
      end
      expected = reads.pop_front();
      if (address != expected.address || length != expected.length) begin
        last_error = $sformatf("memory read at %h length %0d, expected %h length %0d", address, length,
                               expected.address, expected.length);
        return 0;
      end
      return 1;
    endfunction

    function int outstanding_outputs();
      int total;
      total = markers.size();
      for (int t = 0; t < 512; t++)
        total += tile_queue[t].size();
      return total;
    endfunction

    function bit idle();
      return inputs.size() == 0 && outstanding_outputs() == 0 && writes.size() == 0 && reads.size() == 0;
    endfunction

    function string pending_summary();
      return $sformatf("inputs %0d, outputs %0d, markers %0d, writes %0d, reads %0d", inputs.size(),
                       outstanding_outputs(), markers.size(), writes.size(), reads.size());
    endfunction

  endclass

  // Packets in the unit for the idle bit STATUS[6]. The idle register loads at each clk edge the state
  // that the edge before left, so a read shows that state two edges before its data rises. A drop's
  // own edge is seen at the ports only for a packet that enters an empty unit, so other drops are
  // not known to have left until a later packet leaves on shd or the unit settles.
  class zcull_idle_model;

    localparam int HISTORY = 64;
    localparam int DROP_EDGES = 9;
    localparam int SETTLE_EDGES = 16;

    zcull_model model;
    longint resident[int];
    bit unresolved[int];
    int unresolved_count;
    longint newest_unresolved;
    longint drops[$];
    bit drop_exact[$];
    int empty_after[HISTORY];
    bit reset_at[HISTORY];
    bit [4:0] reset_low;
    longint last_event;

    function new(zcull_model reference);
      model = reference;
      reset_low = '1;
      last_event = 0;
      clear();
      for (int k = 0; k < HISTORY; k++) begin
        empty_after[k] = -1;
        reset_at[k] = 1;
      end
    endfunction

    function void clear();
      resident.delete();
      unresolved.delete();
      unresolved_count = 0;
      newest_unresolved = 0;
      drops.delete();
      drop_exact.delete();
    endfunction

    // events at one clk edge, as sampled just before it; drop is 1, 0, or -1 when not known
    function void clock_edge(longint edge_index, bit pin_low, bit accepted, int accepted_tag, int accepted_drop,
                             bit left, int left_tag);
      longint left_accepted;
      longint newest;
      int state;

      // the core is in reset from the second to the fourth edge after one with rst_n low, because
      // the top holds its reset until the slices' copies have left it
      reset_low = {reset_low[3:0], pin_low};
      reset_at[edge_index % HISTORY] = |reset_low[4:2];
      if (reset_at[edge_index % HISTORY])
        clear();

      // departures, and the drops that must have gone before them
      if (left) begin
        last_event = edge_index;
        if (resident.exists(left_tag)) begin
          left_accepted = resident[left_tag];
          resident.delete(left_tag);
          if (unresolved.exists(left_tag)) begin
            unresolved.delete(left_tag);
            unresolved_count--;
          end
          while (drops.size() > 0 && drops[0] < left_accepted) begin
            void'(drops.pop_front());
            void'(drop_exact.pop_front());
          end
        end
      end
      while (drops.size() > 0 && drop_exact[0] && edge_index >= drops[0] + DROP_EDGES) begin
        void'(drops.pop_front());
        void'(drop_exact.pop_front());
      end

      // drops left over once nothing else is expected
      newest = (drops.size() > 0 && drops[$] > newest_unresolved) ? drops[$] : newest_unresolved;
      if (resident.num() == unresolved_count && (unresolved_count > 0 || drops.size() > 0)
          && edge_index >= newest + DROP_EDGES
          && edge_index >= last_event + SETTLE_EDGES + drops.size() + unresolved_count
          && model.inputs.size() == 0 && model.outstanding_outputs() == 0)
        clear();

      if (accepted) begin
        last_event = edge_index;
        if (accepted_drop == 1) begin
          drop_exact.push_back(resident.num() == 0 && drops.size() == 0);
          drops.push_back(edge_index);
        end else begin
          resident[accepted_tag] = edge_index;
          if (accepted_drop < 0) begin
            unresolved[accepted_tag] = 1;
            unresolved_count++;
            newest_unresolved = edge_index;
          end
        end
      end

      if (resident.num() > unresolved_count)
        state = 0;
      else if (unresolved_count > 0 && edge_index < newest_unresolved + DROP_EDGES)
        state = 0;
      else if (drops.size() > 0 && edge_index < drops[$] + DROP_EDGES)
        state = 0;
      else if (unresolved_count > 0 || drops.size() > 0)
        state = -1;
      else
        state = 1;
      empty_after[edge_index % HISTORY] = state;
    endfunction

    // the bit in a read whose data rises at edge n, with that read's commit pending bit
    function int read_value(longint n, bit commit_pending);
      if (reset_at[(n - 1) % HISTORY] || commit_pending)
        return 0;
      return empty_after[(n - 2) % HISTORY];
    endfunction

  endclass

  // hand-worked cases
  function automatic int self_check();
    int failures;
    tile_state_t state;
    tile_state_t next;
    bit [63:0] mask;
    bit [63:0] coverage;
    bit [15:0] lo[4];
    bit [15:0] hi[4];
    bit [1:0] index[64];

    failures = 0;

    // functions on [100, 200]
    begin
      bit [15:0] zmins[6] = '{16'd50, 16'd100, 16'd150, 16'd200, 16'd250, 16'd150};
      bit [15:0] zmaxs[6] = '{16'd60, 16'd100, 16'd180, 16'd200, 16'd300, 16'd250};
      verdict_t expected_verdict[8][6] = '{
        '{VERDICT_KILL, VERDICT_KILL, VERDICT_KILL, VERDICT_KILL, VERDICT_KILL, VERDICT_KILL},
        '{VERDICT_PASS, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_KILL, VERDICT_KILL, VERDICT_AMBIG},
        '{VERDICT_KILL, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_KILL, VERDICT_AMBIG},
        '{VERDICT_PASS, VERDICT_PASS, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_KILL, VERDICT_AMBIG},
        '{VERDICT_KILL, VERDICT_KILL, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_PASS, VERDICT_AMBIG},
        '{VERDICT_PASS, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_PASS, VERDICT_AMBIG},
        '{VERDICT_KILL, VERDICT_AMBIG, VERDICT_AMBIG, VERDICT_PASS, VERDICT_PASS, VERDICT_AMBIG},
        '{VERDICT_PASS, VERDICT_PASS, VERDICT_PASS, VERDICT_PASS, VERDICT_PASS, VERDICT_PASS}};
      for (int f = 0; f < 8; f++)
        for (int r = 0; r < 6; r++)
          if (function_verdict(3'(f), 16'd100, 16'd200, zmins[r], zmaxs[r]) != expected_verdict[f][r]) begin
            $display("model self-check: function %0d range %0d gives %0d", f, r,
                     int'(function_verdict(3'(f), 16'd100, 16'd200, zmins[r], zmaxs[r])));
            failures++;
          end
      // not-equal on one value
      if (function_verdict(FUNC_NOTEQUAL, 16'd7, 16'd7, 16'd7, 16'd7) != VERDICT_KILL)
        failures++;
      if (function_verdict(FUNC_NOTEQUAL, 16'd7, 16'd7, 16'd7, 16'd8) != VERDICT_AMBIG)
        failures++;
    end

    // stencil on depth fail
    state = cleared_state(16'd100, 16'd200);
    coverage = 64'hF0F0_1234_8000_0001;
    next = tile_update(state, KIND_TILE_KEEP, coverage, 16'd500, 16'd510, FUNC_LESS, 1, mask);
    if (mask != coverage || next != state) begin
      $display("model self-check: keep tile changed mask %h or state", mask);
      failures++;
    end

    // two particles
    state = cleared_state(16'hFFFF, 16'hFFFF);
    coverage = '1;
    next = tile_update(state, KIND_TILE_NOWRITE, coverage, 16'h3000, 16'h3000, FUNC_LESS, 1, mask);
    if (mask != coverage || plane_lo(next, 0) != 16'h3000 || plane_hi(next, 0) != 16'hFFFF
        || next[255:32] != state[255:32]) begin
      $display("model self-check: first particle");
      failures++;
    end
    next = tile_update(next, KIND_TILE_NOWRITE, coverage, 16'h5000, 16'h5000, FUNC_LESS, 1, mask);
    if (mask != coverage) begin
      $display("model self-check: second particle killed, mask %h", mask);
      failures++;
    end

    // written particles
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'h3000, 16'h3000, FUNC_LESS, 1, mask);
    if (plane_lo(next, 0) != 16'h3000 || plane_hi(next, 0) != 16'h3000 || next[255:128] != 0) begin
      $display("model self-check: written particle should take plane 0 (all samples move)");
      failures++;
    end
    next = tile_update(next, KIND_TILE_WRITE, coverage, 16'h5000, 16'h5000, FUNC_LESS, 1, mask);
    if (mask != 0) begin
      $display("model self-check: hidden particle passes");
      failures++;
    end
    next = tile_update(next, KIND_TILE_WRITE, coverage, 16'h5000, 16'h5000, FUNC_LESS, 0, mask);
    if (mask != coverage) begin
      $display("model self-check: cull off kills");
      failures++;
    end

    // clear range around one half
    state = cleared_state(16'h7FFF, 16'h8000);
    coverage = 64'h1;
    void'(tile_update(state, KIND_TILE_WRITE, coverage, 16'h8000, 16'h8000, FUNC_GREATER, 1, mask));
    if (mask != 1) failures++;
    void'(tile_update(state, KIND_TILE_WRITE, coverage, 16'h7FFF, 16'h7FFF, FUNC_LESS, 1, mask));
    if (mask != 1) failures++;
    void'(tile_update(state, KIND_TILE_WRITE, coverage, 16'h7FFF, 16'h7FFF, FUNC_GREATER, 1, mask));
    if (mask != 0) failures++;
    void'(tile_update(state, KIND_TILE_WRITE, coverage, 16'h8000, 16'h8000, FUNC_LESS, 1, mask));
    if (mask != 0) failures++;

    // allocation
    state = cleared_state(16'hFFFF, 16'hFFFF);
    coverage = 64'h0000_0000_FFFF_FFFF;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'h1000, 16'h1100, FUNC_LESS, 1, mask);
    if (plane_lo(next, 1) != 16'h1000 || plane_hi(next, 1) != 16'h1100 || sample_index(next, 0) != 1
        || sample_index(next, 31) != 1 || sample_index(next, 32) != 0 || plane_lo(next, 0) != 16'hFFFF) begin
      $display("model self-check: allocation");
      failures++;
    end

    // merges
    lo = '{16'd1000, 16'd2000, 16'd3000, 16'd5000};
    hi = '{16'd1100, 16'd2100, 16'd3100, 16'd5100};
    for (int s = 0; s < 64; s++)
      index[s] = 2'(s % 4);
    state = make_state(lo, hi, index);
    coverage = 64'h1;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'd400, 16'd450, FUNC_LESS, 1, mask);
    if (plane_lo(next, 0) != 16'd400 || plane_hi(next, 0) != 16'd1100 || sample_index(next, 0) != 0
        || plane_lo(next, 1) != 16'd2000) begin
      $display("model self-check: merge into plane 0");
      failures++;
    end
    // union widths 1600, 600, 700 and 2700
    coverage = 64'h2;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'd2400, 16'd2600, FUNC_ALWAYS, 1, mask);
    if (plane_lo(next, 1) != 16'd2000 || plane_hi(next, 1) != 16'd2600 || sample_index(next, 1) != 1) begin
      $display("model self-check: merge into plane 1");
      failures++;
    end
    // tie at 550
    coverage = 64'h8;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'd2550, 16'd2550, FUNC_ALWAYS, 1, mask);
    if (plane_hi(next, 1) != 16'd2550 || plane_lo(next, 2) != 16'd3000 || sample_index(next, 3) != 1) begin
      $display("model self-check: merge tie");
      failures++;
    end
    // freed plane reused
    coverage = 64'h8888_8888_8888_8888;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'd10, 16'd20, FUNC_LESS, 1, mask);
    if (plane_lo(next, 3) != 16'd10 || plane_hi(next, 3) != 16'd20 || sample_index(next, 7) != 3
        || plane_lo(next, 0) != 16'd1000) begin
      $display("model self-check: freed plane reuse");
      failures++;
    end
    // widening
    coverage = 64'h1;
    next = tile_update(state, KIND_TILE_WRITE, coverage, 16'd1050, 16'd1200, FUNC_LESS, 1, mask);
    if (plane_lo(next, 0) != 16'd1000 || plane_hi(next, 0) != 16'd1200 || plane_hi(next, 1) != 16'd2100
        || mask != 1) begin
      $display("model self-check: widening");
      failures++;
    end
    // no-write pass
    next = tile_update(state, KIND_TILE_NOWRITE, coverage, 16'd100, 16'd200, FUNC_LESS, 1, mask);
    if (plane_lo(next, 0) != 16'd100 || plane_hi(next, 0) != 16'd1100 || sample_index(next, 0) != 0) begin
      $display("model self-check: no-write widening");
      failures++;
    end

    return failures;
  endfunction

endpackage
