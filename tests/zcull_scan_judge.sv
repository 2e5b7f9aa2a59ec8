`timescale 1ns / 1ps

// drives a pseudo-random pattern into every chain and finds, for each chain, the one delay and
// polarity at which scan_out repeats scan_in; a chain that is cut, stuck or crossed has none
module zcull_scan_judge #(
  parameter int CHAINS = 4,
  parameter int SHIFTS = 1500,
  parameter int LONGEST = 1000
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];
  logic [31:0]       state = 32'h1ace_b00c;

  initial begin
    scan_in = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        scan_in[chain] = state[0];
      end
      sent[shift] = scan_in;
      @(posedge clk);
      #1;
      seen[shift] = scan_out;
    end
    judge();
    $finish;
  end

  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      logic inverted = 1'b0;
      for (int length = 1; length <= LONGEST && found < 0; length++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit same = 1;
          for (int shift = length; shift < SHIFTS; shift++) begin
            if (seen[shift - 1][chain] !== (sent[shift - length][chain] ^ polarity[0])) begin
              same = 0;
              break;
            end
          end
          if (same) begin
            found = length;
            inverted = polarity[0];
          end
        end
      end
      if (found < 0) begin
        $error("chain %0d: scan_out never repeats scan_in", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, found, inverted ? "inverted" : "true");
      end
    end
    if (failures == 0) begin
      $display("scan shift passed on %0d chains", CHAINS);
    end
  endtask

endmodule
