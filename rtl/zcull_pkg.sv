package zcull_pkg;

  // packet kinds
  localparam logic [1:0] KIND_TILE_WRITE = 2'd0;
  localparam logic [1:0] KIND_TILE_NOWRITE = 2'd1;
  localparam logic [1:0] KIND_BIN = 2'd2;
  localparam logic [1:0] KIND_TILE_KEEP = 2'd3;

  // depth functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // sizes
  localparam int SLICES = 4;
  localparam int SAMPLES = 64;
  localparam int PLANES = 4;
  localparam int LOCAL_TILES = 128;
  localparam int TAG_BITS = 18;

  // input packet fields
  localparam int IN_KIND_LSB = 0;
  localparam int IN_TILE_LSB = 2;
  localparam int IN_COVERAGE_LSB = 11;
  localparam int IN_ZMIN_LSB = 75;
  localparam int IN_ZMAX_LSB = 91;
  localparam int IN_FUNC_LSB = 107;
  localparam int IN_TAG_LSB = 110;

  // bin packet fields
  localparam int BIN_NUMBER_LSB = 11;
  localparam int BIN_SPILL_BIT = 23;
  localparam int BIN_FILL_BIT = 24;

  // output packet fields
  localparam int OUT_KIND_LSB = 0;
  localparam int OUT_TILE_LSB = 2;
  localparam int OUT_MASK_LSB = 11;
  localparam int OUT_ZMIN_LSB = 75;
  localparam int OUT_FUNC_LSB = 91;
  localparam int OUT_TAG_LSB = 94;

  // slice width and queue sizes
  localparam int SLICE_LANES = 64;
  localparam int QUEUE_ENTRIES = 128;
  localparam int IN_WIDTH = 128;
  localparam int OUT_WIDTH = 112;

  // a - b with a parallel-prefix carry, because synthesis builds plain subtraction as a ripple chain
  function automatic logic [16:0] difference(logic [16:0] a, logic [16:0] b);
    logic [16:0] inverted;
    logic [16:0] half_sum;
    logic [16:0] carry_generate;
    logic [16:0] carry_propagate;
    logic [16:0] result;
    inverted = ~b;
    half_sum = a ^ inverted;
    carry_generate = a & inverted;
    carry_propagate = half_sum;
    carry_generate[0] = a[0] | inverted[0];
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      for (int i = 16; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
    end
    result = half_sum ^ {carry_generate[15:0], 1'b1};
    return result;
  endfunction

  // Width of the range [lo, hi] joined with [low, high], as a signed 17-bit number. The four
  // differences are formed beside the compares that choose one, to keep the path short.
  function automatic logic [16:0] joined_width(logic [15:0] lo, logic [15:0] hi, logic [15:0] low, logic [15:0] high);
    logic        below;
    logic        above;
    logic [16:0] width;
    below = low < lo;
    above = high > hi;
    case ({above, below})
      2'b00: width = difference({1'b0, hi}, {1'b0, lo});
      2'b01: width = difference({1'b0, hi}, {1'b0, low});
      2'b10: width = difference({1'b0, high}, {1'b0, lo});
      default: width = difference({1'b0, high}, {1'b0, low});
    endcase
    return width;
  endfunction

  // register file
  localparam logic [31:0] REGISTER_ID = 32'h5A43_0003;

endpackage
