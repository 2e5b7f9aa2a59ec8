package zcull_stimulus_pkg;

  import zcull_pkg::*;
  import zcull_model_pkg::*;

  // Packet generators. Each builder leaves its packets in the queue packets, and every packet takes
  // the next tag.
  class zcull_stimulus;

    bit [17:0] tag;
    bit [127:0] packets[$];
    zcull_tile_preview preview;

    function new();
      preview = new();
    endfunction

    function bit [127:0] packet(bit [1:0] kind, bit [8:0] tile, bit [63:0] coverage, bit [15:0] zmin,
                                bit [15:0] zmax, bit [2:0] func);
      bit [127:0] result;
      result = {tag, func, zmax, zmin, coverage, tile, kind};
      tag++;
      return result;
    endfunction

    // Unused bits of a bin packet carry noise, which the unit must ignore.
    function bit [127:0] bin(bit [11:0] number, bit spill, bit fill);
      bit [127:0] result;
      result = {$urandom, $urandom, $urandom, $urandom};
      result[1:0] = KIND_BIN;
      result[22:11] = number;
      result[23] = spill;
      result[24] = fill;
      result[127:110] = tag;
      tag++;
      return result;
    endfunction

    function bit [63:0] random_coverage();
      bit [15:0] pixels;
      bit [63:0] coverage;
      case ($urandom_range(11))
        0, 1: return '1;
        2: return $urandom_range(1) ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
        3: return 64'd1 << $urandom_range(63);
        4: begin
          pixels = 16'($urandom);
          for (int p = 0; p < 16; p++)
            coverage[4 * p +: 4] = pixels[p] ? 4'hF : 4'h0;
          return coverage;
        end
        5: return ($urandom_range(19) == 0) ? 64'd0 : {$urandom, $urandom} | {$urandom, $urandom};
        default: return {$urandom, $urandom};
      endcase
    endfunction

    // depths near a few levels, so that compares meet their edges
    function bit [15:0] depth_level();
      int level;
      level = int'($urandom_range(16)) * 16'h1000 + int'($urandom_range(2)) - 1;
      if (level < 0)
        level = 0;
      if (level > 16'hFFFF)
        level = 16'hFFFF;
      return 16'(level);
    endfunction

    // ranges narrow to nearly full
    function void random_range(output bit [15:0] zmin, output bit [15:0] zmax);
      int span;
      case ($urandom_range(9))
        0, 1, 2, 3, 4: span = $urandom_range(16'h0100);
        5, 6, 7: span = $urandom_range(16'h2000);
        default: span = $urandom_range(16'hFFFF);
      endcase
      zmin = 16'($urandom_range(16'hFFFF - span));
      zmax = 16'(int'(zmin) + span);
    endfunction

    // any range of the depth scale, uniformly
    function void wide_range(output bit [15:0] zmin, output bit [15:0] zmax);
      bit [15:0] first;
      bit [15:0] second;
      first = 16'($urandom);
      second = 16'($urandom);
      zmin = (first < second) ? first : second;
      zmax = (first < second) ? second : first;
    endfunction

    // styles: 0 ordinary drawing, 1 every function and kind, 2 merges on sparse coverage
    function bit [127:0] random_tile_packet(bit [8:0] tile, int style);
      bit [1:0] kind;
      bit [2:0] func;
      bit [15:0] zmin;
      bit [15:0] zmax;
      case (style)
        0: begin
          kind = ($urandom_range(9) < 8) ? KIND_TILE_WRITE
                                         : (($urandom_range(1) == 0) ? KIND_TILE_NOWRITE : KIND_TILE_KEEP);
          case ($urandom_range(9))
            0, 1, 2, 3, 4, 5: func = FUNC_LESS;
            6, 7: func = FUNC_LEQUAL;
            8: func = FUNC_GREATER;
            default: func = FUNC_ALWAYS;
          endcase
          zmin = 16'($urandom_range(16'hF000, 16'h0400));
          zmax = zmin + 16'($urandom_range(16'h0300));
        end
        2: begin
          random_range(zmin, zmax);
          return packet(KIND_TILE_WRITE, tile, {$urandom, $urandom} & {$urandom, $urandom}, zmin, zmax,
                        ($urandom_range(3) == 0) ? FUNC_LESS : FUNC_ALWAYS);
        end
        default: begin
          case ($urandom_range(4))
            0, 1: kind = KIND_TILE_WRITE;
            2: kind = KIND_TILE_NOWRITE;
            default: kind = KIND_TILE_KEEP;
          endcase
          func = 3'($urandom_range(7));
          zmin = depth_level();
          zmax = ($urandom_range(3) == 0) ? zmin : depth_level();
          if (zmax < zmin) begin
            zmax = zmin;
            zmin = depth_level();
            if (zmin > zmax)
              zmin = zmax;
          end
        end
      endcase
      return packet(kind, tile, random_coverage(), zmin, zmax, func);
    endfunction

    // tiles in turn over the four slices
    function void stream(int count, int style);
      packets.delete();
      for (int i = 0; i < count; i++)
        packets.push_back(random_tile_packet({7'($urandom_range(127)), 2'(i % 4)}, style));
    endfunction

    // a few tiles of every slice
    function void focus(int count, int style);
      bit [6:0] locals[4] = '{7'd0, 7'd1, 7'd64, 7'd127};
      packets.delete();
      for (int i = 0; i < count; i++)
        packets.push_back(random_tile_packet({locals[$urandom_range(3)], 2'(i % 4)}, style));
    endfunction

    function void repeat_tile(bit [8:0] tile, int count, int style);
      packets.delete();
      for (int i = 0; i < count; i++)
        packets.push_back(random_tile_packet(tile, style));
    endfunction

    // Tiles repeat after random distances up to the given one. With slice 0 to 3 every packet goes
    // to that slice, otherwise the slices mix.
    function void distances(int slice, int count, int longest, int tiles);
      bit [8:0] history[$];
      bit [8:0] tile;
      int distance;
      packets.delete();
      for (int i = 0; i < count; i++) begin
        distance = $urandom_range(longest * 3 / 2);
        if (distance >= 1 && distance <= longest && history.size() >= distance)
          tile = history[history.size() - distance];
        else if (slice >= 0)
          tile = {7'($urandom_range(tiles - 1)), 2'(slice)};
        else
          tile = {7'($urandom_range(tiles / 4 - 1)), 2'($urandom_range(3))};
        history.push_back(tile);
        packets.push_back(random_tile_packet(tile, (slice >= 0) ? 1 + i % 2 : 1 + (i / 8) % 2));
      end
    endfunction

    // bursts of merges on one tile, back to back
    function void bursts(int per_slice);
      bit [8:0] tile;
      int length;
      packets.delete();
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < per_slice; b++) begin
          tile = {7'($urandom_range(3)), 2'(s)};
          length = $urandom_range(5, 2);
          for (int i = 0; i < length; i++)
            packets.push_back(random_tile_packet(tile, 2));
        end
    endfunction

    // One-sample movers back to back on full tiles, so that every packet merges, with ranges over
    // the whole depth scale so that the merge widths take every carry.
    function void wide_merges(bit [6:0] first_local, int tiles, int movers);
      bit [8:0] tile;
      bit [15:0] zmin;
      bit [15:0] zmax;
      packets.delete();
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < tiles; t++) begin
          tile = {7'(first_local + t), 2'(s)};
          for (int q = 0; q < 3; q++) begin
            wide_range(zmin, zmax);
            packets.push_back(packet(KIND_TILE_WRITE, tile, 64'hFFFF << (16 * q), zmin, zmax, FUNC_ALWAYS));
          end
          for (int i = 0; i < movers; i++) begin
            wide_range(zmin, zmax);
            packets.push_back(packet(KIND_TILE_WRITE, tile, 64'h1 << $urandom_range(63), zmin, zmax, FUNC_ALWAYS));
          end
        end
    endfunction

    // ALWAYS writes that leave plane q as [lows[q], highs[q]] on samples 16q to 16q + 15
    function void lay_planes(bit [8:0] tile, int planes, bit [15:0] lows[4], bit [15:0] highs[4]);
      for (int q = 0; q < planes; q++)
        packets.push_back(packet(KIND_TILE_WRITE, tile, 64'hFFFF_FFFF_FFFF_FFFF << (16 * q), lows[q], highs[q],
                                 FUNC_ALWAYS));
    endfunction

    // Merges of a packet that directly follows another on its tile, so that the merge widths come
    // from the forward path. Each plane in turn has the narrowest union by a small margin, with
    // reversed ranges giving negative widths in all four joins, a plane widened by the packet ahead,
    // and a plane that the packet ahead has just loaded.
    function void forward_merges(bit [6:0] first_local);
      bit [15:0] reversed_zmin[4] = '{16'h9100, 16'h8800, 16'h9800, 16'h8C00};
      bit [15:0] reversed_zmax[4] = '{16'h7F00, 16'h7000, 16'h8800, 16'h8400};
      bit [15:0] lows[4];
      bit [15:0] highs[4];
      bit [8:0] tile;
      int local_index;
      packets.delete();
      for (int s = 0; s < 4; s++) begin
        local_index = first_local;
        for (int p = 0; p < 4; p++) begin

          // reversed plane p against a reversed primitive
          for (int side = 0; side < 4; side++) begin
            tile = {7'(local_index), 2'(s)};
            local_index++;
            for (int q = 0; q < 4; q++) begin
              lows[q] = 16'(16'h1000 * (q + 1));
              highs[q] = lows[q] + 16'h0100;
            end
            lows[p] = 16'h9000;
            highs[p] = 16'h8000;
            lay_planes(tile, 4, lows, highs);
            packets.push_back(packet(KIND_TILE_WRITE, tile, '1, 16'h5000, 16'h5000, FUNC_NEVER));
            packets.push_back(packet(KIND_TILE_WRITE, tile, 64'h1 << (16 * ((p + 1) % 4)), reversed_zmin[side],
                                     reversed_zmax[side], FUNC_ALWAYS));
          end

          // plane p widened ahead, union 0x1000 against 0x1200
          tile = {7'(local_index), 2'(s)};
          local_index++;
          for (int q = 0; q < 4; q++) begin
            lows[q] = 16'(16'h8000 + 16'h1000 * q);
            highs[q] = lows[q] + 16'h0100;
          end
          lows[p] = 16'h1200;
          highs[p] = 16'h1300;
          lows[(p + 1) % 4] = 16'h0E00;
          highs[(p + 1) % 4] = 16'h0F00;
          lay_planes(tile, 4, lows, highs);
          packets.push_back(packet(KIND_TILE_NOWRITE, tile, 64'hFFFF << (16 * p), 16'h1000, 16'h1400, FUNC_ALWAYS));
          packets.push_back(packet(KIND_TILE_WRITE, tile, 64'h1 << (16 * ((p + 2) % 4)), 16'h1C00, 16'h2000,
                                   FUNC_ALWAYS));
        end

        // plane 3 loaded ahead, a tie at 0x00FC that goes to plane 0
        tile = {7'(local_index), 2'(s)};
        lows = '{16'h1030, 16'h8000, 16'h9000, 16'h0000};
        highs = '{16'h1100, 16'h8100, 16'h9100, 16'h0000};
        lay_planes(tile, 3, lows, highs);
        packets.push_back(packet(KIND_TILE_WRITE, tile, 64'hFFFF_0000_0000_0000, 16'h1008, 16'h10F0, FUNC_ALWAYS));
        packets.push_back(packet(KIND_TILE_WRITE, tile, 64'h1, 16'h1004, 16'h1100, FUNC_ALWAYS));
      end
    endfunction

    // Every function and kind against the given ranges, on consecutive tiles from the first. Each
    // tile takes one packet of every kind in turn, the last with the not-equal function.
    function void directed(int first_tile, bit [15:0] zmins[6], bit [15:0] zmaxs[6]);
      bit [1:0] kinds[3] = '{KIND_TILE_WRITE, KIND_TILE_NOWRITE, KIND_TILE_KEEP};
      int tile;
      packets.delete();
      tile = first_tile;
      for (int k = 0; k < 3; k++)
        for (int f = 0; f < 8; f++)
          for (int r = 0; r < 6; r++) begin
            packets.push_back(packet(kinds[k], 9'(tile), (r % 2 == 0) ? '1 : 64'h00FF_00FF_0F0F_3333, zmins[r],
                                     zmaxs[r], 3'(f)));
            packets.push_back(packet(kinds[(k + 1) % 3], 9'(tile), 64'h0F0F_F0F0_FFFF_0001, zmins[5 - r],
                                     zmaxs[5 - r], 3'(f ^ 3'd5)));
            packets.push_back(packet(kinds[(k + 2) % 3], 9'(tile), 64'h0000_FFFF_FFFF_0000, zmins[r], zmaxs[r],
                                     FUNC_NOTEQUAL));
            tile++;
          end
    endfunction

    function int union_width(bit [15:0] lo, bit [15:0] hi, int zmin, int zmax);
      return ((zmax > int'(hi)) ? zmax : int'(hi)) - ((zmin < int'(lo)) ? zmin : int'(lo));
    endfunction

    function int width_gap(tile_state_t state, int a, int b, int zmin, int zmax);
      return union_width(plane_lo(state, a), plane_hi(state, a), zmin, zmax)
             - union_width(plane_lo(state, b), plane_hi(state, b), zmin, zmax);
    endfunction

    // A written packet whose unions with two neighbouring planes differ in width by a few steps, so
    // that any error in a merge width moves the merge.
    function bit [127:0] tie_packet(tile_state_t state, bit [8:0] tile, bit [63:0] coverage);
      int order[4];
      int swap;
      int a;
      int b;
      int span;
      int delta;
      int low;
      int high;
      int middle;

      // planes by their lower bound
      for (int p = 0; p < 4; p++)
        order[p] = p;
      for (int i = 0; i < 3; i++)
        for (int k = 0; k < 3 - i; k++)
          if (plane_lo(state, order[k]) > plane_lo(state, order[k + 1])) begin
            swap = order[k];
            order[k] = order[k + 1];
            order[k + 1] = swap;
          end
      a = $urandom_range(2);
      b = order[a + 1];
      a = order[a];

      // lowest start whose width gap reaches the chosen one
      span = ($urandom_range(3) == 0) ? $urandom_range(16'h0400) : $urandom_range(16'h0020);
      delta = ($urandom_range(1) == 0) ? int'($urandom_range(4)) - 2 : int'($urandom_range(256)) - 128;
      low = plane_lo(state, a);
      high = int'(plane_hi(state, b)) - span;
      if (high < low)
        high = low;
      while (low < high) begin
        middle = (low + high) / 2;
        if (width_gap(state, a, b, middle, middle + span) >= delta)
          high = middle;
        else
          low = middle + 1;
      end
      if (low + span > 16'hFFFF)
        low = 16'hFFFF - span;
      return packet(KIND_TILE_WRITE, tile, coverage, 16'(low), 16'(low + span), FUNC_ALWAYS);
    endfunction

    // Tiles cleared by the switch before take three planes on three quarters of their samples,
    // then merges at near ties. With interleave the tiles take turns, otherwise each tile's packets
    // follow one another.
    function void allocate_then_merge(bit [6:0] first_local, int tiles, bit interleave, bit [15:0] clear_lo,
                                      bit [15:0] clear_hi);
      bit [127:0] steps[$];
      bit [15:0] zmin;
      bit [15:0] zmax;
      bit [8:0] tile;
      bit [127:0] next;
      tile_state_t state;
      int length;

      for (int s = 0; s < 4; s++)
        for (int t = 0; t < tiles; t++) begin
          tile = {7'(first_local + t), 2'(s)};
          state = cleared_state(clear_lo, clear_hi);
          for (int k = 0; k < 8; k++) begin
            if (k < 3) begin
              random_range(zmin, zmax);
              next = packet(KIND_TILE_WRITE, tile, 64'hFFFF << (16 * k), zmin, zmax, FUNC_ALWAYS);
            end else begin
              next = tie_packet(state, tile, {$urandom, $urandom} & {$urandom, $urandom});
            end
            state = preview.apply(state, next);
            steps.push_back(next);
          end
        end

      packets.delete();
      if (interleave) begin
        for (int k = 0; k < 8; k++)
          for (int i = 0; i < steps.size() / 8; i++)
            packets.push_back(steps[8 * i + k]);
      end else begin
        for (int i = 0; i < steps.size() / 8; i++) begin
          length = 3 + $urandom_range(5, 2);
          for (int k = 0; k < length; k++)
            packets.push_back(steps[8 * i + k]);
        end
      end
    endfunction

  endclass

endpackage
