#!/usr/bin/env bash
# ==============================================================================
# reset_x_sim.sh    Four-state reset simulation from an unknown state
# ==============================================================================

set -euo pipefail
trap 'echo "RESET X FAIL: $BASH_COMMAND did not complete"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_SIM_DIR:-$root/build/dft/reset_x}
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Minimum reset lengths of the specification, in cycles of each reset's clock
core_reset_cycles=${CORE_RESET_CYCLES:-8}
axi_reset_cycles=${AXI_RESET_CYCLES:-4}
tap_reset_periods=${TAP_RESET_PERIODS:-1}

mkdir -p "$work"

# ------------------------------------------------------------------------------
# Design: the synthesized netlist, else the RTL as Yosys elaborates it
# ------------------------------------------------------------------------------

netlist=${1:-}
if [ -z "$netlist" ]; then
  for candidate in "$root/build/flow/results/1_synth.v" "$root/build/flow/results/1_2_yosys.v"; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi

if [ -n "$netlist" ]; then
  netlist=$(realpath "$netlist")
  source_kind="netlist $netlist"
else
  source_kind="RTL (no synthesized netlist found)"
  netlist=$work/rtl_elaborated.v
  files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  cat > "$work/blackboxes.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
                          input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in,
                          output [63:0] rdata_out);
endmodule
EOF
  (cd "$root" && yosys -q -l "$work/rtl_elaborated.log" -p "read_verilog -lib $work/blackboxes.v; read_slang $files --top wcb; proc; opt_clean; write_verilog -noattr $netlist") > /dev/null
fi
cd "$work"
echo "source: $source_kind"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT cells get renamed copies, and
# the shared primitives are guarded by the models' own defines. Specify blocks
# are dropped, since Icarus rejects the clock gates' ifnone edge paths, and the
# delayed inputs that their timing checks would drive are tied to the pins.
: > cell_models.v
for tag in R L SL; do
  cat "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v |
    sed -E -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
           -e "s/_ASAP7_75t_R([^A-Za-z0-9_]|$)/_ASAP7_75t_${tag}\1/g" |
    awk '{ print }
         /^[[:space:]]*wire[[:space:]]+delayed_/ {
           line = $0
           gsub(/wire|[,;]/, " ", line)
           n = split(line, name, " ")
           for (i = 1; i <= n; i++) if (name[i] ~ /^delayed_/ && name[i] !~ /__/) printf "\tassign %s = %s;\n", name[i], substr(name[i], 9)
         }' >> cell_models.v
done

cat > macro_model.v <<'EOF'
module fakeregfile_64x64 (
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output reg [63:0] rdata_out
);
  reg [63:0] memory [0:63];
  always @(posedge wclk) if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  always @(posedge rclk) if (ren_in) rdata_out <= memory[raddr_in];
endmodule
EOF

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Ports of the top, as "direction width name"
awk '/^module wcb[ (]/ {inside = 1}
     inside && /^  (input|output) / {
       line = $0
       gsub(/[;,]/, "", line)
       n = split(line, word, " ")
       width = 1
       if (word[2] ~ /^\[/) { split(word[2], range, /[\[:\]]/); width = range[2] - range[3] + 1 }
       print word[1], width, word[n]
     }
     inside && /^endmodule/ {exit}' "$netlist" > ports.txt

controls="elem_ready fill_ready rfo_valid rfo_active rfo_recall_ack drain_req drain_valid
          axi_awready axi_wready axi_arready axi_bvalid axi_rvalid jtag_tdo_en"
for port in $controls; do
  if ! grep -q " $port\$" ports.txt; then
    echo "RESET X FAIL: control output $port is not a port of the design"
    exit 1
  fi
done

{
  echo '`timescale 1ns/1ps'
  echo 'module reset_x_tb;'
  awk '$1 == "input"  {printf "  reg  [%d:0] %s = 0;\n", $2 - 1, $3}
       $1 == "output" {printf "  wire [%d:0] %s;\n", $2 - 1, $3}' ports.txt
  echo '  wcb dut ('
  awk '{printf "%s    .%s(%s)", sep, $3, $3; sep = ",\n"} END {print ""}' ports.txt
  echo '  );'
  cat <<EOF

  integer unknown = 0;
  integer checks = 0;

  // clocks: clk 1.25 ns, axi_clk every second clk edge, tck 40 ns
  always #0.625 clk = ~clk;
  always #20 jtag_tck = ~jtag_tck;
  always @(negedge clk) clk_phase <= ~clk_phase;

  task check_outputs(input [8*24-1:0] moment);
    begin
$(for port in $controls; do
  printf '      checks = checks + 1;\n'
  printf '      if (^%s === 1'"'"'bx) begin unknown = unknown + 1; $display("%%0t ps %%0s: %s = %%b", $time, moment, %s); end\n' "$port" "$port" "$port"
done)
    end
  endtask

  // The resets fall after time 0, so the TAP's asynchronous reset sees an edge.
  initial begin
    rst_n = 1;
    axi_rst_n = 1;
    jtag_trst_n = 1;
    #1;
    rst_n = 0;
    axi_rst_n = 0;
    jtag_trst_n = 0;
    jtag_tms = 1;
    scan_mode = 0;
    scan_en = 0;

    fork
      begin
        repeat ($core_reset_cycles) @(posedge clk);
        @(negedge clk) rst_n = 1;
      end
      begin
        repeat ($axi_reset_cycles) begin
          @(posedge clk);
          @(posedge clk);
        end
        @(negedge clk) axi_rst_n = 1;
      end
      begin
        repeat ($tap_reset_periods) @(posedge jtag_tck);
        @(negedge jtag_tck) jtag_trst_n = 1;
      end
    join
    check_outputs("end of reset");

    // outputs are sampled after each clock edge until two tck periods have passed
    repeat (64) begin
      @(negedge clk);
      check_outputs("after reset");
    end
    \$display("%0d checks, %0d unknown", checks, unknown);
    if (unknown == 0) \$display("RESET X PASS");
    else \$display("RESET X FAIL");
    \$finish;
  end

endmodule
EOF
} > reset_x_tb.v

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -o reset_x.vvp -s reset_x_tb reset_x_tb.v "$netlist" cell_models.v macro_model.v > build.log 2>&1 || {
  tail -20 build.log
  echo "RESET X FAIL: the testbench did not build"
  exit 1
}
vvp -n reset_x.vvp | tee run.log | tail -40
echo "source: $source_kind"
echo "run time $(( $(date +%s) - start )) s"
grep -q '^RESET X PASS' run.log || exit 1
