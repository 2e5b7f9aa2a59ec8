module zcull_distributor (
  input  logic         clk,
  input  logic         reset_n,

  // input queue head
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_pop,

  // slice requests
  input  logic [3:0]   slice_ready,
  input  logic [3:0]   slice_busy,
  input  logic [3:0]   slice_response,
  output logic [3:0]   request_valid,
  output logic [1:0]   request_kind,
  output logic [6:0]   request_tile,
  output logic [63:0]  request_coverage,
  output logic [15:0]  request_zmin,
  output logic [15:0]  request_zmax,
  output logic [2:0]   request_func,
  output logic [17:0]  request_tag,

  // output room
  input  logic         merge_empty,
  input  logic [2:0]   merge_drops,
  input  logic         output_pop,

  // bin switch
  output logic         switch_start,
  output logic [11:0]  switch_bin,
  output logic         switch_spill,
  output logic         switch_fill,
  output logic [17:0]  switch_tag,
  input  logic         switch_done,
  output logic [3:0]   busy_copy,
  output logic         empty
);

  import zcull_pkg::*;

  // the output queue holds every packet counted here
  localparam logic [7:0] OUTPUT_LIMIT = 8'(QUEUE_ENTRIES);

  logic [3:0]      ready_copy;
  logic [3:0][4:0] in_flight;
  logic [7:0]      outstanding;
  logic            switch_active;

  logic [1:0] head_kind;
  logic [1:0] head_slice;
  logic       head_is_bin;
  logic       room;
  logic       idle;
  logic       send;
  logic       hand_off;

  assign head_kind = head_data[IN_KIND_LSB +: 2];
  assign head_slice = head_data[IN_TILE_LSB +: 2];
  assign head_is_bin = head_kind == KIND_BIN;
  assign room = outstanding < OUTPUT_LIMIT;
  assign idle = (in_flight == '0) && merge_empty && (busy_copy == 4'd0);

  assign send = head_valid && !head_is_bin && !switch_active && room && ready_copy[head_slice];
  assign hand_off = head_valid && head_is_bin && !switch_active && room && idle;
  assign head_pop = send || hand_off;

  // every packet taken from the head has been dropped or has reached the output register
  assign empty = outstanding == 8'd0;

  // slice status copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_copy <= 4'd0;
      busy_copy <= 4'd0;
    end else begin
      ready_copy <= slice_ready;
      busy_copy <= slice_busy;
    end
  end

  // requests in flight per slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        in_flight[s] <= in_flight[s] + 5'((send && head_slice == 2'(s)) ? 1 : 0) - 5'(slice_response[s] ? 1 : 0);
      end
    end
  end

  // packets that will need a place in the output queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'd0, head_pop} - {5'd0, merge_drops} - {7'd0, output_pop};
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        request_valid[s] <= send && head_slice == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      request_kind <= head_kind;
      request_tile <= head_data[IN_TILE_LSB + 2 +: 7];
      request_coverage <= head_data[IN_COVERAGE_LSB +: 64];
      request_zmin <= head_data[IN_ZMIN_LSB +: 16];
      request_zmax <= head_data[IN_ZMAX_LSB +: 16];
      request_func <= head_data[IN_FUNC_LSB +: 3];
      request_tag <= head_data[IN_TAG_LSB +: 18];
    end
  end

  // bin packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      switch_start <= 1'b0;
      switch_active <= 1'b0;
    end else begin
      switch_start <= hand_off;
      if (hand_off) begin
        switch_active <= 1'b1;
      end else if (switch_done) begin
        switch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      switch_bin <= head_data[BIN_NUMBER_LSB +: 12];
      switch_spill <= head_data[BIN_SPILL_BIT];
      switch_fill <= head_data[BIN_FILL_BIT];
      switch_tag <= head_data[IN_TAG_LSB +: 18];
    end
  end

endmodule
