module zcull_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;

  // both edges of the reset pass through the two stages
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // The test-mode bypass is an instantiated cell. Synthesis otherwise builds it with a consensus term
  // on the pin, which is redundant but leaves a structural path from the pin around the stages when
  // test_mode is 0.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_n)
  );

endmodule
