// ============================================================================
// wcb_tb_pkg.sv    Testbench constants, types and helpers
// ============================================================================

package wcb_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_WCB_ID        = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_HIGH_WATER    = 12'h008;
  localparam logic [11:0] REG_IDLE_LIMIT    = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_MERGED        = 12'h020;
  localparam logic [11:0] REG_ALLOCATED     = 12'h024;
  localparam logic [11:0] REG_FILLS         = 12'h028;
  localparam logic [11:0] REG_DRAINS_L2     = 12'h02C;
  localparam logic [11:0] REG_DRAINS_L1     = 12'h030;
  localparam logic [11:0] REG_RECALLS       = 12'h034;
  localparam logic [11:0] REG_STALLS        = 12'h038;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h040;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam int          IDLE_LIMIT_RESET = 64;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BYPASS      = 4'hF;
  localparam logic [31:0] IDCODE_VALUE   = 32'h15CB0001;
  localparam real         TCK_PERIOD_NS  = 40.0;

  // --------------------------------------------------------------------------
  // Limits and pipeline figures
  // --------------------------------------------------------------------------

  localparam int MERGE_LATENCY_LIMIT     = 4;
  localparam int MERGE_LATENCY_CYCLES    = 3;
  localparam int DRAIN_LATENCY_LIMIT     = 6;
  localparam int DRAIN_LATENCY_CYCLES    = 1;
  localparam int DRAIN_OUTSTANDING_LIMIT = 8;
  localparam int ENTRY_OWN_CYCLES        = 5;
  localparam int ENTRIES_ASSUMED         = 32;
  localparam int RESET_CORE_CYCLES       = 8;
  localparam int RESET_AXI_CYCLES        = 4;
  localparam int CREDIT_LIMIT            = 63;

  // Both reset edges pass two synchronizer stages, so the core registers
  // change at the third edge after rst_n falls or rises. Outputs are judged
  // from the fourth edge after a fall, and stay low up to the third edge
  // after a rise.
  localparam int CORE_RESET_GRACE        = 3;

  // elem_ready is loaded at the third edge after rst_n rises, so the first
  // element is accepted at the fourth, three edges after rst_n is first
  // sampled high.
  localparam int CORE_RELEASE_EDGES      = 3;

  // AXI reset paths go through two axi_clk stages; in clk edges, with the
  // phase of the first fabric edge, this bounds the response of the slave.
  localparam int AXI_RESET_GRACE         = 7;
  localparam int AXI_RELEASE_EDGES       = 4;

  // --------------------------------------------------------------------------
  // Element types
  // --------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [47:0] addr;
    logic [63:0] data;
    logic [7:0]  be;
  } lane_t;

  typedef struct {
    lane_t lane [4];
    int    hold;
  } beat_t;

  function automatic beat_t empty_beat();
    beat_t beat;
    for (int i = 0; i < 4; i++) begin
      beat.lane[i].valid = 1'b0;
      beat.lane[i].addr  = '0;
      beat.lane[i].data  = '0;
      beat.lane[i].be    = '0;
    end
    beat.hold = 0;
    return beat;
  endfunction

  function automatic bit beat_has_column_conflict(beat_t beat);
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        if (beat.lane[i].valid && beat.lane[j].valid && beat.lane[i].addr[5:3] == beat.lane[j].addr[5:3])
          return 1'b1;
    return 1'b0;
  endfunction

  // lookup groups of a beat: each group is the longest run of the lanes
  // left over, from the lowest, with no two lanes in one column
  function automatic int beat_groups(beat_t beat);
    bit done [4];
    int groups = 0;
    int left   = 0;
    for (int i = 0; i < 4; i++) begin
      done[i] = !beat.lane[i].valid;
      left += beat.lane[i].valid;
    end
    while (left > 0) begin
      bit used [8];
      bit open = 1'b1;
      for (int c = 0; c < 8; c++)
        used[c] = 1'b0;
      for (int i = 0; i < 4 && open; i++)
        if (!done[i]) begin
          if (used[beat.lane[i].addr[5:3]])
            open = 1'b0;
          else begin
            used[beat.lane[i].addr[5:3]] = 1'b1;
            done[i] = 1'b1;
            left--;
          end
        end
      groups++;
    end
    return groups;
  endfunction

  function automatic logic [63:0] bytes_to_bits(logic [7:0] be);
    logic [63:0] bits;
    for (int j = 0; j < 8; j++)
      bits[8*j +: 8] = {8{be[j]}};
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // xorshift64*, so runs repeat exactly whatever the simulator seeds
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ 64'(seed * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Hashes for default memory contents and byte pads
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    value ^= value >> 33;
    value *= 64'hFF51AFD7ED558CCD;
    value ^= value >> 33;
    value *= 64'hC4CEB9FE1A85EC53;
    value ^= value >> 33;
    return value;
  endfunction

  function automatic logic [511:0] line_pattern(logic [41:0] line);
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = mix64({22'(i), line} ^ 64'h5A5A_0000_0000_0000);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // AXI operation
  // --------------------------------------------------------------------------

  class axi_op;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          started;
    bit          done;
    bit          aborted;
    logic [31:0] rdata;
    logic [1:0]  resp;
    longint      start_edge;

    function new(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      this.write      = write;
      this.addr       = addr;
      this.data       = data;
      this.strb       = strb;
      this.started    = 1'b0;
      this.done       = 1'b0;
      this.aborted    = 1'b0;
      this.rdata      = '0;
      this.resp       = '0;
      this.start_edge = 0;
    endfunction
  endclass

endpackage
