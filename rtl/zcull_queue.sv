module zcull_queue #(
  parameter int WIDTH = 128,
  parameter int RESERVE = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             almost_full,
  output logic             empty
);

  import zcull_pkg::*;

  localparam int HIGH_BITS = WIDTH - 64;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored_count;
  logic [7:0] stored_count_next;
  logic       read_pending;

  logic             head_free;
  logic             take_read;
  logic             bypass;
  logic             write_enable;
  logic             read_enable;
  logic [WIDTH-1:0] read_data;
  logic [63:0]      high_write_data;
  logic [63:0]      high_read_data;

  // stage control
  assign head_free = !head_valid || head_pop;
  assign take_read = read_pending && head_free;
  assign bypass = push_valid && head_free && !read_pending && (stored_count == 8'd0);
  assign write_enable = push_valid && !bypass;
  assign read_enable = (stored_count != 8'd0) && (!read_pending || take_read);
  assign stored_count_next = stored_count + {7'd0, write_enable} - {7'd0, read_enable};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
      almost_full <= 1'b1;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored_count <= stored_count_next;
      read_pending <= read_enable || (read_pending && !take_read);
      if (take_read || bypass) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
      almost_full <= stored_count_next > 8'(QUEUE_ENTRIES - RESERVE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write_enable && stored_count == 8'(QUEUE_ENTRIES)));
    end
  end

  // no entry stored, on its way from the macros or at the head
  assign empty = !head_valid && !read_pending && stored_count == 8'd0;

  // head register
  always_ff @(posedge clk) begin
    if (take_read) begin
      head_data <= read_data;
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  // storage
  zcull_sram_128x64 u_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(read_data[63:0]),
    .write_enable(write_enable),
    .write_address(write_pointer),
    .write_data(push_data[63:0]),
    .write_mask({64{1'b1}})
  );

  assign high_write_data = {{(64 - HIGH_BITS){1'b0}}, push_data[WIDTH-1:64]};
  assign read_data[WIDTH-1:64] = high_read_data[HIGH_BITS-1:0];

  zcull_sram_128x64 u_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_pointer),
    .read_data(high_read_data),
    .write_enable(write_enable),
    .write_address(write_pointer),
    .write_data(high_write_data),
    .write_mask({{(64 - HIGH_BITS){1'b0}}, {HIGH_BITS{1'b1}}})
  );

endmodule
