module zcull_slice_request
  import zcull_pkg::*;
#(
  parameter int LANES = SLICE_LANES
)
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [6:0]  req_tile,
  input  logic [63:0] req_coverage,
  input  logic [15:0] req_zmin,
  input  logic [15:0] req_zmax,
  input  logic [2:0]  req_func,
  input  logic [17:0] req_tag,

  // clear in progress, now and in the next cycle
  input  logic        hold,
  input  logic        hold_next,

  // read stage, for the tile match
  input  logic        read_valid,
  input  logic [6:0]  read_tile,

  // state read
  output logic        read_enable,
  output logic [6:0]  read_address,

  // lookup stage
  output logic        lookup_valid,
  output logic [1:0]  lookup_kind,
  output logic [6:0]  lookup_tile,
  output logic [63:0] lookup_coverage,
  output logic [15:0] lookup_zmin,
  output logic [15:0] lookup_zmax,
  output logic [2:0]  lookup_func,
  output logic [17:0] lookup_tag,
  output logic        lookup_forward_near,
  output logic        lookup_forward_far
);

  localparam int PACKET_BITS = 2 + 7 + 64 + 16 + 16 + 3 + 18;
  localparam int SKID_ENTRIES = 4;

  // port registers
  logic                   port_valid;
  logic [PACKET_BITS-1:0] port_packet;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_packet <= {req_kind, req_tile, req_coverage, req_zmin, req_zmax, req_func, req_tag};
  end

  logic                   head_valid;
  logic                   accept;
  logic [PACKET_BITS-1:0] head_packet;

  assign accept = head_valid & ~hold;

  // A slice narrower than 64 lanes takes a tile only every 64/LANES cycles, so it keeps the requests
  // that reach it while it is busy. At 64 lanes the top sends nothing to a slice that clears its
  // tiles, and the port register feeds the read directly.
  if (LANES < 64) begin : g_skid
    logic [SKID_ENTRIES-1:0][PACKET_BITS-1:0] skid_packet;
    logic [SKID_ENTRIES-1:0]                  skid_clk;
    logic [SKID_ENTRIES-1:0]                  skid_write;
    logic [1:0]                               skid_write_pointer;
    logic [1:0]                               skid_read_pointer;
    logic [2:0]                               skid_count;
    logic [2:0]                               skid_count_next;
    logic                                     skid_occupied;
    logic                                     push;
    logic                                     pop;

    assign skid_occupied = skid_count != 3'd0;
    assign head_valid = port_valid | skid_occupied;
    assign push = port_valid & (skid_occupied | hold);
    assign pop = skid_occupied & accept;
    assign head_packet = skid_occupied ? skid_packet[skid_read_pointer] : port_packet;

    for (genvar e = 0; e < SKID_ENTRIES; e++) begin : g_entry
      assign skid_write[e] = push & (skid_write_pointer == e);

      zcull_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_write[e]),
        .test_enable (test_mode),
        .gated_clk   (skid_clk[e])
      );

      logic [PACKET_BITS-1:0] entry;

      always_ff @(posedge skid_clk[e]) begin
        entry <= port_packet;
      end

      assign skid_packet[e] = entry;
    end

    always_comb begin
      skid_count_next = skid_count;
      if (push & ~pop) begin
        skid_count_next = skid_count + 3'd1;
      end else if (pop & ~push) begin
        skid_count_next = skid_count - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        skid_write_pointer <= 2'd0;
        skid_read_pointer <= 2'd0;
        skid_count <= 3'd0;
      end else begin
        skid_count <= skid_count_next;
        if (push) begin
          skid_write_pointer <= skid_write_pointer + 2'd1;
        end
        if (pop) begin
          skid_read_pointer <= skid_read_pointer + 2'd1;
        end
      end
    end

    // Ready stays low until the skid buffer has drained, so that requests still on their way
    // after a lowered ready always find room.
    always_ff @(posedge clk) begin
      if (reset) begin
        req_ready <= 1'b0;
      end else begin
        req_ready <= ~hold_next & (skid_count_next == 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(push && !pop && skid_count == 3'(SKID_ENTRIES)))
          else $error("request skid buffer overflow");
      end
    end
  end else begin : g_direct
    assign head_valid = port_valid;
    assign head_packet = port_packet;

    always_ff @(posedge clk) begin
      if (reset) begin
        req_ready <= 1'b0;
      end else begin
        req_ready <= ~hold_next;
      end
    end

    // a request that reaches the port register during a clear is dropped
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(port_valid && hold))
          else $error("request reached the slice during a clear of its tiles");
      end
    end
  end

  // head fields
  logic [1:0]  head_kind;
  logic [6:0]  head_tile;
  logic [63:0] head_coverage;
  logic [15:0] head_zmin;
  logic [15:0] head_zmax;
  logic [2:0]  head_func;
  logic [17:0] head_tag;

  assign {head_kind, head_tile, head_coverage, head_zmin, head_zmax, head_func, head_tag} = head_packet;

  // state read address
  assign read_enable = accept;
  assign read_address = head_tile;

  // tile match against the two packets whose write-back the read cannot see
  logic forward_near;
  logic forward_far;

  assign forward_near = lookup_valid & (lookup_tile == head_tile);
  assign forward_far = read_valid & (read_tile == head_tile);

  // lookup stage registers
  logic lookup_clk;

  zcull_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_kind <= head_kind;
    lookup_tile <= head_tile;
    lookup_coverage <= head_coverage;
    lookup_zmin <= head_zmin;
    lookup_zmax <= head_zmax;
    lookup_func <= head_func;
    lookup_tag <= head_tag;
    lookup_forward_near <= forward_near;
    lookup_forward_far <= forward_far;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(port_valid && port_packet[PACKET_BITS-1 -: 2] == KIND_BIN))
        else $error("bin packet sent to a slice");
    end
  end

endmodule
