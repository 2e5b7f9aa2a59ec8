module zcull_slice_response (
  input  logic        clk,
  input  logic        reset,

  // update stage
  input  logic        update_valid,
  input  logic [1:0]  update_kind,
  input  logic [6:0]  update_tile,
  input  logic [63:0] update_mask,
  input  logic [15:0] update_zmin,
  input  logic [2:0]  update_func,
  input  logic [17:0] update_tag,

  // response port
  output logic        rsp_valid,
  output logic [1:0]  rsp_kind,
  output logic [6:0]  rsp_tile,
  output logic [63:0] rsp_mask,
  output logic [15:0] rsp_zmin,
  output logic [2:0]  rsp_func,
  output logic [17:0] rsp_tag
);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= update_valid;
    end
  end

  // The update stage holds its last packet, so these copy it every cycle without an enable.
  always_ff @(posedge clk) begin
    rsp_kind <= update_kind;
    rsp_tile <= update_tile;
    rsp_mask <= update_mask;
    rsp_zmin <= update_zmin;
    rsp_func <= update_func;
    rsp_tag <= update_tag;
  end

endmodule
