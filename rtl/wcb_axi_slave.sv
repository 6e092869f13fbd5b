// ============================================================================
// wcb_axi_slave.sv    AXI4-Lite configuration and counter registers
// ============================================================================

module wcb_axi_slave #(
  parameter int ENTRIES = 32
) (
  input  logic        axi_clk,
  input  logic        axi_core_rst_n,
  input  logic        axi_own_rst_n,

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

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [2:0]  ev_merged,
  input  logic [2:0]  ev_allocated,
  input  logic        ev_fill,
  input  logic        ev_drain_l2,
  input  logic        ev_drain_l1,
  input  logic        ev_recall,
  input  logic        ev_stall,
  input  logic [5:0]  st_occupancy,
  input  logic [5:0]  st_credits,
  input  logic        st_fill_error,
  input  logic        st_bist_running,
  input  logic        st_rfo_active,

  output logic [5:0]  cfg_high_water,
  output logic [15:0] cfg_idle_limit,
  output logic        cfg_flush
);

  // ==========================================================================
  // Register map (word index, address bits 11:2)
  // ==========================================================================

  localparam logic [9:0] INDEX_WCB_ID        = 10'h000;
  localparam logic [9:0] INDEX_CONTROL       = 10'h001;
  localparam logic [9:0] INDEX_HIGH_WATER    = 10'h002;
  localparam logic [9:0] INDEX_IDLE_LIMIT    = 10'h003;
  localparam logic [9:0] INDEX_STATUS        = 10'h004;
  localparam logic [9:0] INDEX_MERGED        = 10'h008;
  localparam logic [9:0] INDEX_ALLOCATED     = 10'h009;
  localparam logic [9:0] INDEX_FILLS         = 10'h00A;
  localparam logic [9:0] INDEX_DRAINS_L2     = 10'h00B;
  localparam logic [9:0] INDEX_DRAINS_L1     = 10'h00C;
  localparam logic [9:0] INDEX_RECALLS       = 10'h00D;
  localparam logic [9:0] INDEX_STALLS        = 10'h00E;
  localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'h010;

  localparam logic [7:0]  VERSION            = 8'h01;
  localparam logic [5:0]  HIGH_WATER_RESET   = 6'(ENTRIES - 4);
  localparam logic [15:0] IDLE_LIMIT_RESET   = 16'd64;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  localparam int          COUNTERS           = 7;

  // ==========================================================================
  // AXI domain
  // ==========================================================================

  logic        axi_live;
  logic        aw_full;
  logic [9:0]  aw_index;
  logic        w_full;
  logic [15:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic        write_commit;
  logic        write_error;
  logic        write_enable;
  logic        ar_full;
  logic        r_valid;
  logic [9:0]  ar_index;
  logic [31:0] read_data;
  logic        read_error;
  logic        clear_request;

  logic [31:0] counter [COUNTERS];
  logic [14:0] status;
  logic        unused_bits;

  // Accesses are word accesses, and no register is wider than 16 bits.
  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:16]};

  // No transfer is taken while either reset is asserted. The responses are
  // gated as well, so they drop with the synchronized reset and not one
  // cycle later.
  assign axi_live    = axi_core_rst_n && axi_own_rst_n;
  assign axi_awready = axi_live && !aw_full;
  assign axi_wready  = axi_live && !w_full;
  assign axi_arready = axi_live && !ar_full && !r_valid;
  assign axi_bvalid  = axi_live && b_valid;
  assign axi_rvalid  = axi_live && r_valid;

  // address and data holding
  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_index <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata[15:0];
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_index <= axi_araddr[11:2];
    end
  end

  // write decode
  assign write_commit = axi_live && aw_full && w_full && !b_valid;
  assign write_enable = write_commit && !write_error && (w_strb != 4'b0000);

  always_comb begin
    case (aw_index)
      INDEX_WCB_ID,
      INDEX_CONTROL,
      INDEX_HIGH_WATER,
      INDEX_IDLE_LIMIT,
      INDEX_STATUS,
      INDEX_MERGED,
      INDEX_ALLOCATED,
      INDEX_FILLS,
      INDEX_DRAINS_L2,
      INDEX_DRAINS_L1,
      INDEX_RECALLS,
      INDEX_STALLS,
      INDEX_COUNTER_CLEAR: write_error = 1'b0;
      default:             write_error = 1'b1;
    endcase
  end

  // write channel
  always_ff @(posedge axi_clk) begin
    if (!axi_live) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      b_valid       <= 1'b0;
      axi_bresp     <= RESP_OKAY;
      clear_request <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (write_commit) begin
        aw_full <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (write_commit) begin
        w_full <= 1'b0;
      end

      if (write_commit) begin
        b_valid    <= 1'b1;
        axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        b_valid    <= 1'b0;
      end

      clear_request <= write_enable && (aw_index == INDEX_COUNTER_CLEAR) && w_data[0];
    end
  end

  // configuration registers, cleared by the AXI reset alone
  always_ff @(posedge axi_clk) begin
    if (!axi_own_rst_n) begin
      cfg_flush      <= 1'b0;
      cfg_high_water <= HIGH_WATER_RESET;
      cfg_idle_limit <= IDLE_LIMIT_RESET;
    end else if (write_enable) begin
      case (aw_index)
        INDEX_CONTROL:    cfg_flush      <= w_data[0];
        INDEX_HIGH_WATER: cfg_high_water <= w_data[5:0];
        INDEX_IDLE_LIMIT: cfg_idle_limit <= w_data[15:0];
        default:          ;
      endcase
    end
  end

  // read mux
  // Counters and status are clk flops, so this mux lies on a half-period
  // path into the read data register.
  always_comb begin
    read_data  = 32'h0000_0000;
    read_error = 1'b0;
    case (ar_index)
      INDEX_WCB_ID:        read_data = {16'h0000, VERSION, 8'(ENTRIES)};
      INDEX_CONTROL:       read_data = {31'h0000_0000, cfg_flush};
      INDEX_HIGH_WATER:    read_data = {26'h000_0000, cfg_high_water};
      INDEX_IDLE_LIMIT:    read_data = {16'h0000, cfg_idle_limit};
      INDEX_STATUS:        read_data = {13'h0000, status[14:12], 2'b00, status[11:6], 2'b00, status[5:0]};
      INDEX_MERGED:        read_data = counter[0];
      INDEX_ALLOCATED:     read_data = counter[1];
      INDEX_FILLS:         read_data = counter[2];
      INDEX_DRAINS_L2:     read_data = counter[3];
      INDEX_DRAINS_L1:     read_data = counter[4];
      INDEX_RECALLS:       read_data = counter[5];
      INDEX_STALLS:        read_data = counter[6];
      INDEX_COUNTER_CLEAR: read_data = 32'h0000_0000;
      default:             read_error = 1'b1;
    endcase
  end

  // read channel
  always_ff @(posedge axi_clk) begin
    if (!axi_live) begin
      ar_full    <= 1'b0;
      r_valid    <= 1'b0;
      axi_rdata  <= 32'h0000_0000;
      axi_rresp  <= RESP_OKAY;
    end else if (ar_full) begin
      ar_full    <= 1'b0;
      r_valid    <= 1'b1;
      axi_rdata  <= read_data;
      axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        ar_full <= 1'b1;
      end
      if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic [2:0] increment [COUNTERS];
  logic [2:0] increment_next [COUNTERS];
  logic       clear_seen;
  logic       clear_pulse;

  assign increment_next[0] = ev_merged;
  assign increment_next[1] = ev_allocated;
  assign increment_next[2] = {2'b00, ev_fill};
  assign increment_next[3] = {2'b00, ev_drain_l2};
  assign increment_next[4] = {2'b00, ev_drain_l1};
  assign increment_next[5] = {2'b00, ev_recall};
  assign increment_next[6] = {2'b00, ev_stall};

  // event and status registers
  // Events and status are registered first, so the counter adders and the
  // half-period read path start at flops of this unit.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= 3'd0;
      end
      status <= 15'h0000;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= increment_next[i];
      end
      status <= {st_rfo_active, st_bist_running, st_fill_error, st_credits, st_occupancy};
    end
  end

  // counter clear
  // The request is one axi_clk cycle long and spans two clk edges. Only the
  // first edge clears, so no event after it is lost.
  assign clear_pulse = clear_request && !clear_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n || clear_pulse) begin
        counter[i] <= 32'h0000_0000;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
