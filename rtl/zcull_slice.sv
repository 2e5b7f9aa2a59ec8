module zcull_slice
  import zcull_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [6:0]  req_tile,
  input  logic [63:0] req_coverage,
  input  logic [15:0] req_zmin,
  input  logic [15:0] req_zmax,
  input  logic [2:0]  req_func,
  input  logic [17:0] req_tag,

  output logic        rsp_valid,
  output logic [1:0]  rsp_kind,
  output logic [6:0]  rsp_tile,
  output logic [63:0] rsp_mask,
  output logic [15:0] rsp_zmin,
  output logic [2:0]  rsp_func,
  output logic [17:0] rsp_tag,

  input  logic        spill_valid,
  input  logic [8:0]  spill_addr,
  output logic        spill_data_valid,
  output logic [63:0] spill_data,

  input  logic        fill_valid,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,

  input  logic        bin_clear,
  input  logic [15:0] bin_clear_lo,
  input  logic [15:0] bin_clear_hi,
  input  logic        bin_cull_enable,
  output logic        bin_busy
);

  // chains are stitched in the flow
  assign scan_out = 4'd0;

  // reset, registered at the port
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // bin and state port registers
  logic        bin_clear_port;
  logic [15:0] bin_clear_lo_port;
  logic [15:0] bin_clear_hi_port;
  logic        cull_enable;
  logic        spill_port_valid;
  logic [8:0]  spill_port_address;
  logic        fill_port_valid;
  logic [8:0]  fill_port_address;
  logic [63:0] fill_port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_clear_port <= 1'b0;
      cull_enable <= 1'b0;
      spill_port_valid <= 1'b0;
      fill_port_valid <= 1'b0;
    end else begin
      bin_clear_port <= bin_clear;
      cull_enable <= bin_cull_enable;
      spill_port_valid <= spill_valid;
      fill_port_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_clear_lo_port <= bin_clear_lo;
    bin_clear_hi_port <= bin_clear_hi;
    spill_port_address <= spill_addr;
    fill_port_address <= fill_addr;
    fill_port_data <= fill_data;
  end

  // clear of all local tiles, one address a cycle
  logic        clear_active;
  logic        clear_active_next;
  logic [6:0]  clear_address;
  logic [6:0]  clear_address_next;
  logic [31:0] clear_range;

  always_comb begin
    clear_active_next = clear_active;
    clear_address_next = clear_address;
    if (bin_clear_port) begin
      clear_active_next = 1'b1;
      clear_address_next = 7'd0;
    end else if (clear_active) begin
      clear_address_next = clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_address <= 7'd0;
      clear_range <= {16'hFFFF, 16'h0000};
      bin_busy <= 1'b1;
    end else begin
      clear_active <= clear_active_next;
      clear_address <= clear_address_next;
      bin_busy <= clear_active_next;
      if (bin_clear_port) begin
        clear_range <= {bin_clear_hi_port, bin_clear_lo_port};
      end
    end
  end

  // request stage
  logic        read_enable;
  logic [6:0]  read_address;
  logic        lookup_valid;
  logic [1:0]  lookup_kind;
  logic [6:0]  lookup_tile;
  logic [63:0] lookup_coverage;
  logic [15:0] lookup_zmin;
  logic [15:0] lookup_zmax;
  logic [2:0]  lookup_func;
  logic [17:0] lookup_tag;
  logic        lookup_forward_near;
  logic        lookup_forward_far;
  logic        read_valid;
  logic [6:0]  read_tile;

  zcull_slice_request #(
    .LANES (LANES)
  ) u_request (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_kind            (req_kind),
    .req_tile            (req_tile),
    .req_coverage        (req_coverage),
    .req_zmin            (req_zmin),
    .req_zmax            (req_zmax),
    .req_func            (req_func),
    .req_tag             (req_tag),
    .hold                (clear_active),
    .hold_next           (clear_active_next),
    .read_valid          (read_valid),
    .read_tile           (read_tile),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .lookup_valid        (lookup_valid),
    .lookup_kind         (lookup_kind),
    .lookup_tile         (lookup_tile),
    .lookup_coverage     (lookup_coverage),
    .lookup_zmin         (lookup_zmin),
    .lookup_zmax         (lookup_zmax),
    .lookup_func         (lookup_func),
    .lookup_tag          (lookup_tag),
    .lookup_forward_near (lookup_forward_near),
    .lookup_forward_far  (lookup_forward_far)
  );

  // tile state
  logic [255:0] stored_state;
  logic [255:0] next_state;

  zcull_tile_store u_tile_store (
    .clk            (clk),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .spill_read     (spill_port_valid),
    .spill_address  (spill_port_address),
    .stored_state   (stored_state),
    .update_write   (read_valid),
    .update_address (read_tile),
    .update_state   (next_state),
    .fill_write     (fill_port_valid),
    .fill_address   (fill_port_address),
    .fill_data      (fill_port_data),
    .clear_write    (clear_active),
    .clear_address  (clear_address),
    .clear_range    (clear_range)
  );

  // plane test and update
  logic        update_valid;
  logic [1:0]  update_kind;
  logic [6:0]  update_tile;
  logic [63:0] update_mask;
  logic [15:0] update_zmin;
  logic [2:0]  update_func;
  logic [17:0] update_tag;

  zcull_plane_update u_plane_update (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .cull_enable         (cull_enable),
    .lookup_valid        (lookup_valid),
    .lookup_kind         (lookup_kind),
    .lookup_tile         (lookup_tile),
    .lookup_coverage     (lookup_coverage),
    .lookup_zmin         (lookup_zmin),
    .lookup_zmax         (lookup_zmax),
    .lookup_func         (lookup_func),
    .lookup_tag          (lookup_tag),
    .lookup_forward_near (lookup_forward_near),
    .lookup_forward_far  (lookup_forward_far),
    .stored_state        (stored_state),
    .read_valid          (read_valid),
    .read_tile           (read_tile),
    .next_state          (next_state),
    .update_valid        (update_valid),
    .update_kind         (update_kind),
    .update_tile         (update_tile),
    .update_mask         (update_mask),
    .update_zmin         (update_zmin),
    .update_func         (update_func),
    .update_tag          (update_tag)
  );

  // response
  zcull_slice_response u_response (
    .clk          (clk),
    .reset        (reset),
    .update_valid (update_valid),
    .update_kind  (update_kind),
    .update_tile  (update_tile),
    .update_mask  (update_mask),
    .update_zmin  (update_zmin),
    .update_func  (update_func),
    .update_tag   (update_tag),
    .rsp_valid    (rsp_valid),
    .rsp_kind     (rsp_kind),
    .rsp_tile     (rsp_tile),
    .rsp_mask     (rsp_mask),
    .rsp_zmin     (rsp_zmin),
    .rsp_func     (rsp_func),
    .rsp_tag      (rsp_tag)
  );

  // spill words leave two cycles after the port register
  logic       spill_pending;
  logic [1:0] spill_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_pending <= 1'b0;
      spill_data_valid <= 1'b0;
    end else begin
      spill_pending <= spill_port_valid;
      spill_data_valid <= spill_pending;
    end
  end

  always_ff @(posedge clk) begin
    spill_word <= spill_port_address[1:0];
    if (spill_pending) begin
      spill_data <= stored_state[64*spill_word +: 64];
    end
  end

  // checks
  // only the 64-lane datapath is built: a slice takes one tile a cycle
  initial begin
    assert (LANES == 64)
      else $error("zcull_slice supports LANES = 64 only");
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((spill_port_valid || fill_port_valid) && (lookup_valid || read_valid)))
        else $error("spill or fill with a request in flight");
    end
  end

endmodule
