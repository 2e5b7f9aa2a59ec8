module zcull_revision_field #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] value
);

  // each bit keeps both constants, since the metal above its cells chooses between them
  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    (* keep *) BUFx2_ASAP7_75t_R u_buffer (
      .A (VALUE[b] ? high : low),
      .Y (value[b])
    );
  end

endmodule
