// ============================================================================
// wcb_macro_probe.sv    Write trace and fault plant of the macro model
// ============================================================================

package wcb_macro_probe;

  // write trace
  typedef struct packed {
    longint      cycle;
    int          column;
    int          row;
    logic [63:0] mask;
    logic [63:0] data;
  } write_event_t;

  // The bench advances this count at every rising edge of clk, so trace
  // entries carry the bench's own cycle number.
  longint       cycle = 0;
  bit           trace_on = 0;
  write_event_t writes[$];

  // planted stuck-at fault, seen on the read port
  bit           fault_on = 0;
  int           fault_column = 0;
  int           fault_row = 0;
  int           fault_bit = 0;
  bit           fault_value = 0;

  // planted write-mask pin stuck at enabled
  bit           mask_fault_on = 0;
  int           mask_fault_column = 0;
  int           mask_fault_bit = 0;

  // planted word-line short: a write of one row also writes the other
  bit           short_on = 0;
  int           short_column = 0;
  int           short_from_row = 0;
  int           short_to_row = 0;

  // planted idempotent coupling fault: a rise of the bit in the aggressor
  // row forces the same bit of the victim row
  bit           coupling_on = 0;
  int           coupling_column = 0;
  int           coupling_aggressor_row = 0;
  int           coupling_victim_row = 0;
  int           coupling_bit = 0;
  bit           coupling_value = 0;

  // read and write of one row at one edge
  int           collisions = 0;

endpackage
