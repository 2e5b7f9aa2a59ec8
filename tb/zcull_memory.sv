`timescale 1ns / 1ps

module zcull_memory (
  input logic clk,
  input logic rst_n,
  input logic mem_req_valid,
  output logic mem_req_ready,
  input logic mem_req_write,
  input logic [31:0] mem_req_addr,
  input logic [3:0] mem_req_len,
  input logic [255:0] mem_req_data,
  output logic mem_rsp_valid,
  input logic mem_rsp_ready,
  output logic [255:0] mem_rsp_data
);

  import zcull_model_pkg::*;

  localparam int LATENCY = 200;
  localparam int READS_OUTSTANDING = 8;

  typedef struct {
    bit [255:0] data;
    longint due;
  } beat_t;

  // knobs
  bit request_gaps;
  bit response_gaps;
  bit requests_held;

  // A far side behind its own reset synchronizer sees rst_n low reset_lag edges late, so it can
  // still offer a transfer at the edges before the unit's reset takes effect.
  int reset_lag;
  bit [31:0] window_lo[$];
  bit [31:0] window_hi[$];

  bit [255:0] storage[bit [26:0]];
  beat_t beats[$];
  int reads_in_flight;
  int max_in_flight;
  int beats_left[$];
  longint cycle;
  longint last_beat_cycle;
  longint reads_accepted;
  longint writes_accepted;
  int errors;
  bit [1:0] reset_tail;
  int reset_edges;

  function automatic bit [255:0] read_storage(bit [31:0] address);
    if (storage.exists(address[31:5]))
      return storage[address[31:5]];
    return unwritten_beat({address[31:5], 5'd0});
  endfunction

  function automatic bit inside_window(bit [31:0] first, bit [31:0] last);
    for (int w = 0; w < window_lo.size(); w++)
      if (first >= window_lo[w] && last <= window_hi[w] && first <= last)
        return 1;
    return 0;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t memory: %s", $time, text);
  endfunction

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = '0;
    reads_in_flight = 0;
    max_in_flight = 0;
    cycle = 0;
    last_beat_cycle = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    request_gaps = 0;
    response_gaps = 0;
    errors = 0;
    reset_tail = 0;
    requests_held = 0;
    reset_lag = 0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    bit [31:0] last;
    beat_t beat;
    int reads_next;

    cycle <= cycle + 1;
    reads_next = reads_in_flight;

    // Reset with the core and held to the second edge after rst_n rises, as the unit's own reset
    // is. With no lag it takes nothing from the first edge that samples rst_n low.
    reset_tail <= {reset_tail[0], rst_n};
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (rst_n ? reset_tail != 2'b11 : reset_edges > reset_lag) begin
      beats.delete();
      beats_left.delete();
      reads_in_flight = 0;
      mem_req_ready <= 0;
      mem_rsp_valid <= 0;
    end else begin

      // requests
      if (mem_req_valid && mem_req_ready) begin
        last = mem_req_addr + (mem_req_write ? 32'd31 : 32'(mem_req_len) * 32 + 31);
        if (mem_req_addr[4:0] != 0)
          report($sformatf("unaligned address %h", mem_req_addr));
        if (!inside_window(mem_req_addr, last))
          report($sformatf("%s at %h outside the programmed window", mem_req_write ? "write" : "read",
                           mem_req_addr));
        if (mem_req_write) begin
          if (mem_req_len != 0)
            report($sformatf("write at %h with length %0d", mem_req_addr, mem_req_len));
          storage[mem_req_addr[31:5]] = mem_req_data;
          writes_accepted++;
        end else begin
          for (int b = 0; b <= int'(mem_req_len); b++) begin
            beat.data = read_storage(mem_req_addr + 32'(b * 32));
            beat.due = cycle + LATENCY + b;
            beats.push_back(beat);
          end
          beats_left.push_back(int'(mem_req_len) + 1);
          reads_next++;
          reads_accepted++;
        end
      end

      // responses
      if (mem_rsp_valid && mem_rsp_ready) begin
        void'(beats.pop_front());
        beats_left[0]--;
        last_beat_cycle = cycle;
        if (beats_left[0] == 0) begin
          void'(beats_left.pop_front());
          reads_next--;
        end
      end
      reads_in_flight = reads_next;
      if (reads_next > max_in_flight)
        max_in_flight = reads_next;

      mem_req_ready <= reads_next < READS_OUTSTANDING && !requests_held && !(request_gaps && $urandom_range(3) == 0);
      if (mem_rsp_valid && !mem_rsp_ready) begin
        mem_rsp_valid <= 1;
      end else if (beats.size() > 0 && beats[0].due <= cycle + 1 && !(response_gaps && $urandom_range(2) == 0)) begin
        mem_rsp_valid <= 1;
        mem_rsp_data <= beats[0].data;
      end else begin
        mem_rsp_valid <= 0;
        mem_rsp_data <= '0;
      end
    end
  end

endmodule
