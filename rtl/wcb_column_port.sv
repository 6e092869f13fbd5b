// ============================================================================
// wcb_column_port.sv    Macro pin registers and write source select
// ============================================================================

module wcb_column_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BIST source
  input  logic        bist_active,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr,

  // fill source
  input  logic        fill_use,
  input  logic [5:0]  fill_waddr,
  input  logic [63:0] fill_wdata,
  input  logic [63:0] fill_wmask,

  // lane source
  input  logic        lane_wvalid,
  input  logic [5:0]  lane_waddr,
  input  logic [63:0] lane_wdata,
  input  logic [63:0] lane_wmask,

  // drain read
  input  logic        drain_re,
  input  logic [5:0]  drain_raddr,

  output logic        write_busy,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  logic        wen_next;
  logic [5:0]  waddr_next;
  logic [63:0] wdata_next;
  logic [63:0] wmask_next;
  logic        ren_next;
  logic [5:0]  raddr_next;

  always_comb begin
    if (bist_active) begin
      wen_next   = bist_we;
      waddr_next = bist_waddr;
      wdata_next = bist_wdata;
      wmask_next = bist_wmask;
      ren_next   = bist_re;
      raddr_next = bist_raddr;
    end else begin
      wen_next   = fill_use | lane_wvalid;
      waddr_next = fill_use ? fill_waddr : lane_waddr;
      wdata_next = fill_use ? fill_wdata : lane_wdata;
      wmask_next = fill_use ? fill_wmask : lane_wmask;
      ren_next   = drain_re;
      raddr_next = drain_raddr;
    end
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic        ren;
  logic [5:0]  raddr;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      wen <= wen_next;
      ren <= ren_next;
    end
  end

  always_ff @(posedge clk) begin
    raddr <= raddr_next;
  end

  wcb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr <= waddr_next;
    wdata <= wdata_next;
    wmask <= wmask_next;
  end

  assign write_busy = wen;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  wcb_column_ram u_ram (
    .clk          (clk),
    .write_enable (wen),
    .write_row    (waddr),
    .write_data   (wdata),
    .write_mask   (wmask),
    .read_enable  (ren),
    .read_row     (raddr),
    .read_data    (read_data)
  );

endmodule
