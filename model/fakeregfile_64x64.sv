// ============================================================================
// fakeregfile_64x64.sv    Two-port 64x64 bit-masked macro model
// ============================================================================

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  int          column = -1;

  // column number from the instance path
  function automatic int column_of(string path);
    int found;
    found = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "column") begin
        for (int j = i + 6; j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            found = path[j] - "0";
            break;
          end
        end
      end
    end
    return found;
  endfunction

  initial column = column_of($sformatf("%m"));

  logic [63:0] write_mask;
  wcb_macro_probe::write_event_t write_event;

  always_comb begin
    write_mask = wmask_in;
    if (wcb_macro_probe::mask_fault_on && wcb_macro_probe::mask_fault_column == column)
      write_mask[wcb_macro_probe::mask_fault_bit] = 1'b1;
  end

  logic [63:0] written;

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      written = (memory[waddr_in] & ~write_mask) | (wdata_in & write_mask);
      memory[waddr_in] <= written;
      if (wcb_macro_probe::short_on && wcb_macro_probe::short_column == column &&
          wcb_macro_probe::short_from_row == int'(waddr_in))
        memory[wcb_macro_probe::short_to_row] <= (memory[wcb_macro_probe::short_to_row] & ~write_mask) |
                                                 (wdata_in & write_mask);
      if (wcb_macro_probe::coupling_on && wcb_macro_probe::coupling_column == column &&
          wcb_macro_probe::coupling_aggressor_row == int'(waddr_in) &&
          memory[waddr_in][wcb_macro_probe::coupling_bit] === 1'b0 && written[wcb_macro_probe::coupling_bit] === 1'b1)
        memory[wcb_macro_probe::coupling_victim_row][wcb_macro_probe::coupling_bit] <= wcb_macro_probe::coupling_value;
      if (ren_in && raddr_in == waddr_in)
        wcb_macro_probe::collisions = wcb_macro_probe::collisions + 1;
      if (wcb_macro_probe::trace_on) begin
        write_event.cycle  = wcb_macro_probe::cycle;
        write_event.column = column;
        write_event.row    = int'(waddr_in);
        write_event.mask   = wmask_in;
        write_event.data   = wdata_in;
        wcb_macro_probe::writes.push_back(write_event);
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (wcb_macro_probe::fault_on && wcb_macro_probe::fault_column == column && wcb_macro_probe::fault_row == int'(raddr_in))
        rdata_out[wcb_macro_probe::fault_bit] <= wcb_macro_probe::fault_value;
    end
  end

endmodule
