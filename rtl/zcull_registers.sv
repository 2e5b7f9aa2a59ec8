module zcull_registers (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // working configuration
  output logic        config_valid,
  output logic [26:0] config_base,
  output logic [15:0] config_clear_lo,
  output logic [15:0] config_clear_hi,
  output logic        config_cull_enable,

  // core status and events
  input  logic        core_ready,
  input  logic        switch_busy,
  input  logic        held_valid,
  input  logic [11:0] held_bin,
  input  logic        tile_accepted,
  input  logic [2:0]  tiles_culled,
  input  logic        unit_empty
);

  import zcull_pkg::*;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_BASE = 10'h002;
  localparam logic [9:0] ADDRESS_CLEAR = 10'h003;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_TILE_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_CULL_COUNT = 10'h007;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // register file
  logic        cull_enable;
  logic [26:0] base;
  logic [15:0] clear_lo;
  logic [15:0] clear_hi;
  logic        commit_req;
  logic        commit_again;
  logic        commit_ack;

  // core counters
  logic [31:0] tile_count;
  logic [31:0] cull_count;
  logic        idle;

  // handshake registers
  logic        axi_awready_reg;
  logic        axi_wready_reg;
  logic        axi_bvalid_reg;
  logic        axi_arready_reg;
  logic        axi_rvalid_reg;

  // write channel
  logic        address_held;
  logic [9:0]  write_index;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        write_now;
  logic        commit_write;
  logic [31:0] strobe_mask;
  logic [31:5] base_written;
  logic [31:0] clear_written;

  // the handshake outputs fall with the synchronized reset, one edge before their registers clear
  assign axi_awready = axi_awready_reg && axi_reset_n;
  assign axi_wready = axi_wready_reg && axi_reset_n;
  assign axi_bvalid = axi_bvalid_reg && axi_reset_n;
  assign axi_arready = axi_arready_reg && axi_reset_n;
  assign axi_rvalid = axi_rvalid_reg && axi_reset_n;

  assign address_taken = axi_awvalid && axi_awready_reg;
  assign data_taken = axi_wvalid && axi_wready_reg;
  assign write_now = address_held && data_held && !axi_bvalid_reg;
  assign commit_write = write_now && write_index == ADDRESS_COMMIT && write_strobe[0] && write_data[0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  assign base_written = (write_data[31:5] & strobe_mask[31:5]) | (base & ~strobe_mask[31:5]);
  assign clear_written = (write_data & strobe_mask) | ({clear_hi, clear_lo} & ~strobe_mask);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready_reg <= 1'b0;
      axi_wready_reg <= 1'b0;
      axi_bvalid_reg <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else begin
      address_held <= (address_held || address_taken) && !write_now;
      data_held <= (data_held || data_taken) && !write_now;
      axi_awready_reg <= !((address_held || address_taken) && !write_now);
      axi_wready_reg <= !((data_held || data_taken) && !write_now);
      if (write_now) begin
        axi_bvalid_reg <= 1'b1;
        axi_bresp <= write_index <= ADDRESS_CULL_COUNT ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      write_index <= axi_awaddr[11:2];
    end
    if (data_taken) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      cull_enable <= 1'b0;
      base <= '0;
      clear_lo <= 16'hFFFF;
      clear_hi <= 16'hFFFF;
    end else if (write_now) begin
      case (write_index)
        ADDRESS_CONFIG: begin
          cull_enable <= write_strobe[0] ? write_data[0] : cull_enable;
        end
        ADDRESS_BASE: begin
          base <= base_written[31:5];
        end
        ADDRESS_CLEAR: begin
          clear_lo <= clear_written[15:0];
          clear_hi <= clear_written[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // commit request, one more remembered while a handshake runs
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      commit_req <= 1'b0;
      commit_again <= 1'b0;
    end else begin
      if (commit_req) begin
        if (commit_ack) begin
          commit_req <= 1'b0;
        end
        if (commit_write) begin
          commit_again <= 1'b1;
        end
      end else if (!commit_ack && (commit_again || commit_write)) begin
        commit_req <= 1'b1;
        commit_again <= 1'b0;
      end else if (commit_write) begin
        commit_again <= 1'b1;
      end
    end
  end

  // read channel
  logic       read_held;
  logic [9:0] read_index;
  logic       read_now;
  logic [31:0] read_value;
  logic [3:0]  revision;

  // the revision field comes from tie cells, so that a change of one metal layer can alter it
  zcull_revision_field #(.VALUE(REGISTER_ID[3:0])) u_revision_field (
    .value(revision)
  );

  assign read_now = read_held && !axi_rvalid_reg;

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      ADDRESS_ID: read_value = {REGISTER_ID[31:4], revision};
      ADDRESS_CONFIG: read_value[0] = cull_enable;
      ADDRESS_BASE: read_value[31:5] = base;
      ADDRESS_CLEAR: read_value = {clear_hi, clear_lo};
      ADDRESS_COMMIT: read_value[0] = commit_req || commit_again;
      ADDRESS_STATUS: begin
        read_value[0] = commit_req || commit_again;
        read_value[1] = config_valid;
        read_value[2] = core_ready;
        read_value[3] = switch_busy;
        read_value[4] = held_valid;
        read_value[6] = idle;
        read_value[27:16] = held_bin;
      end
      ADDRESS_TILE_COUNT: read_value = tile_count;
      ADDRESS_CULL_COUNT: read_value = cull_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_held <= 1'b0;
      axi_arready_reg <= 1'b0;
      axi_rvalid_reg <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= 32'd0;
    end else begin
      read_held <= (read_held || (axi_arvalid && axi_arready_reg)) && !read_now;
      axi_arready_reg <= !((read_held || (axi_arvalid && axi_arready_reg)) && !read_now);
      if (read_now) begin
        axi_rvalid_reg <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_index <= ADDRESS_CULL_COUNT ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid && axi_arready_reg) begin
      read_index <= axi_araddr[11:2];
    end
  end

  // core side of the commit
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      commit_ack <= 1'b0;
      config_valid <= 1'b0;
    end else if (commit_req && !commit_ack) begin
      commit_ack <= 1'b1;
      config_valid <= 1'b1;
    end else if (!commit_req) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_req && !commit_ack) begin
      config_base <= base;
      config_clear_lo <= clear_lo;
      config_clear_hi <= clear_hi;
      config_cull_enable <= cull_enable;
    end
  end

  // idle: no packet in the unit and no commit pending, as it stood at the previous clk edge
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= unit_empty && !commit_req && !commit_again;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tile_count <= '0;
      cull_count <= '0;
    end else begin
      tile_count <= tile_count + {31'd0, tile_accepted};
      cull_count <= cull_count + {29'd0, tiles_culled};
    end
  end

endmodule
