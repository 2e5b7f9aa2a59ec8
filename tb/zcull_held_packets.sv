// A packet read from the input queue's macros, or still stored in them, always stands behind one at
// the queue's head or one that the distributor counts, so the idle condition's read-pending and
// stored-count terms show nothing that those two do not. The check names RTL signals, which a netlist
// does not have and sign-off's bench may not reach, so it is bound only into runs at RTL.
module zcull_held_packets (
  input logic       clk,
  input logic       reset_n,
  input logic       read_pending,
  input logic [7:0] stored_count,
  input logic       head_valid,
  input logic [7:0] outstanding
);

  bit     reset_seen;
  longint edges;
  longint held;
  longint held_by_count;

  // from the edge after the first core reset edge, when every term is known
  always @(posedge clk) begin
    if (reset_seen) begin
      edges++;
      if (read_pending || stored_count != 8'd0) begin
        held++;
        if (!head_valid)
          held_by_count++;
      end
      assert (!(read_pending || stored_count != 8'd0) || head_valid || outstanding != 8'd0)
        else $error("held packet not shown: read pending %b, stored count %0d, head valid %b, distributor count %0d",
                    read_pending, stored_count, head_valid, outstanding);
    end
    if (reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  final
    $display("held packets: %0d clk edges checked, %0d with a packet in the input queue's macros, %0d of them with an empty head",
             edges, held, held_by_count);

endmodule

bind zcull zcull_held_packets u_held_packets (
  .clk(clk),
  .reset_n(core_reset_n),
  .read_pending(u_input_queue.read_pending),
  .stored_count(u_input_queue.stored_count),
  .head_valid(u_input_queue.head_valid),
  .outstanding(u_distributor.outstanding)
);
