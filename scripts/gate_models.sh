#!/usr/bin/env bash
# ==============================================================================
# gate_models.sh    Netlist and cell models for gate-level simulation
# ==============================================================================

set -euo pipefail

odb=$(realpath "$1")
work=$2
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
cd "$work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

cat > write_netlist.tcl <<'EOF'
read_db $::env(GATE_ODB)
write_verilog netlist_written.v
set out [open top.txt w]
puts $out [[ord::get_db_block] getName]
foreach bterm [[ord::get_db_block] getBTerms] { puts $out [regsub {\[.*} [$bterm getName] {}] }
close $out
EOF
GATE_ODB=$odb openroad -exit -no_init write_netlist.tcl > write_netlist.log 2>&1

# Each macro instance gets its column as a parameter, taken from its name, so
# that a fault can be planted in one macro.
sed -E 's/^( *)fakeregfile_64x64 (\\g_column\[([0-9]+)\]\.)/\1fakeregfile_64x64 #(.COLUMN(\3)) \2/' \
  netlist_written.v > netlist.v
rm netlist_written.v
macros=$(grep -c 'fakeregfile_64x64 #(.COLUMN(' netlist.v || true)
if [ "$macros" -ne 8 ]; then
  echo "gate_models: $macros of the 8 macro instances carry a column" >&2
  exit 1
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Functions come from the Liberty, which has none for the clock gates and none
# for the macro: both are written here.
libraries=$(ls "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT,RVT}_TT_nldm_2*.lib.gz \
               "$liberty"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_TT_nldm_220123.lib)
: > liberty_models.ys
for library in $libraries; do
  echo "read_liberty -ignore_miss_func $library" >> liberty_models.ys
done
echo "write_verilog -noattr liberty_models.v" >> liberty_models.ys
yosys -q -l liberty_models.log liberty_models.ys > /dev/null

: > gate_models.v
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' netlist.v | sort -u); do
  cat >> gate_models.v <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done

# Physical-only cells (taps, fill) have no pins in the netlist
for cell in $(sed -nE 's/^ *([A-Za-z0-9_]+) [^ ]+ \(\);$/\1/p' netlist.v | sort -u); do
  echo "module $cell; endmodule" >> gate_models.v
done

# ------------------------------------------------------------------------------
# Macro model
# ------------------------------------------------------------------------------

# Faults are set by plusargs: +stuck_macro, +stuck_row, +stuck_bit and
# +stuck_value for a storage bit, +mask_macro and +mask_bit for a write-mask
# pin stuck at enabled, +short_macro, +short_from and +short_to for a write
# of one row that also writes another, and +coupling_macro,
# +coupling_aggressor, +coupling_victim and +coupling_bit for a rise of a bit
# that sets the same bit of another row.
cat > macro_model.sv <<'EOF'
package fakeregfile_activity;
  longint writes [8];
  longint reads  [8];
endpackage

module fakeregfile_64x64 #(
  parameter int COLUMN = -1
) (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  reg        stuck_on    = 1'b0;
  int        stuck_row   = 0;
  int        stuck_bit   = 0;
  int        stuck_value = 0;
  reg [63:0] mask_stuck  = '0;
  reg        short_on    = 1'b0;
  int        short_from  = 0;
  int        short_to    = 0;
  reg        coupling_on = 1'b0;
  int        aggressor   = 0;
  int        victim      = 0;
  int        coupled_bit = 0;
  wire [63:0] mask       = wmask_in | mask_stuck;
  wire [63:0] stored     = memory[raddr_in];
  wire [63:0] written    = (memory[waddr_in] & ~mask) | (wdata_in & mask);

  initial begin
    int column;
    int bit_index;
    if ($value$plusargs("stuck_macro=%d", column) && column == COLUMN) begin
      stuck_on = 1'b1;
      void'($value$plusargs("stuck_row=%d", stuck_row));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
    if ($value$plusargs("mask_macro=%d", column) && column == COLUMN &&
        $value$plusargs("mask_bit=%d", bit_index))
      mask_stuck[bit_index] = 1'b1;
    if ($value$plusargs("short_macro=%d", column) && column == COLUMN) begin
      short_on = 1'b1;
      void'($value$plusargs("short_from=%d", short_from));
      void'($value$plusargs("short_to=%d", short_to));
    end
    if ($value$plusargs("coupling_macro=%d", column) && column == COLUMN) begin
      coupling_on = 1'b1;
      void'($value$plusargs("coupling_aggressor=%d", aggressor));
      void'($value$plusargs("coupling_victim=%d", victim));
      void'($value$plusargs("coupling_bit=%d", coupled_bit));
    end
  end

  always @(posedge wclk)
    if (wen_in) begin
      memory[waddr_in] <= written;
      if (short_on && waddr_in == 6'(short_from))
        memory[short_to] <= (memory[short_to] & ~mask) | (wdata_in & mask);
      if (coupling_on && waddr_in == 6'(aggressor) &&
          !memory[waddr_in][coupled_bit] && written[coupled_bit])
        memory[victim][coupled_bit] <= 1'b1;
      if (COLUMN >= 0) fakeregfile_activity::writes[COLUMN]++;
    end

  always @(posedge rclk)
    if (ren_in) begin
      rdata_out <= stored;
      if (stuck_on && raddr_in == 6'(stuck_row)) rdata_out[stuck_bit] <= stuck_value[0];
      if (COLUMN >= 0) fakeregfile_activity::reads[COLUMN]++;
    end

endmodule
EOF
