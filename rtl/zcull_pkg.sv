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

endpackage
