module zcull_tile_store (
  input  logic         clk,

  // read port: pipeline and spill
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic         spill_read,
  input  logic [8:0]   spill_address,
  output logic [255:0] stored_state,

  // write port: write-back, fill and clear
  input  logic         update_write,
  input  logic [6:0]   update_address,
  input  logic [255:0] update_state,
  input  logic         fill_write,
  input  logic [8:0]   fill_address,
  input  logic [63:0]  fill_data,
  input  logic         clear_write,
  input  logic [6:0]   clear_address,
  input  logic [31:0]  clear_range
);

  localparam int WORDS = 4;

  // shared addresses
  logic [6:0] macro_read_address;
  logic [6:0] macro_write_address;
  logic [6:0] other_write_address;

  assign macro_read_address = spill_read ? spill_address[8:2] : read_address;
  assign other_write_address = clear_write ? clear_address : fill_address[8:2];
  assign macro_write_address = update_write ? update_address : other_write_address;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        read_word;
    logic        write_word;
    logic [63:0] clear_word;
    logic [63:0] other_data;
    logic [63:0] write_data;

    // a cleared tile holds the clear range in plane 0 and zero elsewhere
    if (w == 0) begin : g_range
      assign clear_word = {32'd0, clear_range};
    end else begin : g_zero
      assign clear_word = 64'd0;
    end

    assign read_word = read_enable | (spill_read & (spill_address[1:0] == w));
    assign write_word = update_write | clear_write | (fill_write & (fill_address[1:0] == w));
    assign other_data = clear_write ? clear_word : fill_data;
    assign write_data = update_write ? update_state[64*w +: 64] : other_data;

    zcull_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_word),
      .read_address  (macro_read_address),
      .read_data     (stored_state[64*w +: 64]),
      .write_enable  (write_word),
      .write_address (macro_write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
