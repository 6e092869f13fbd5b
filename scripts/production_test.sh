#!/usr/bin/env bash
# ==============================================================================
# production_test.sh    MBIST, TAP, reset and scan tests of a netlist
# ==============================================================================

set -euo pipefail
trap 'echo "PRODUCTION FAIL: $BASH_COMMAND did not complete"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "${1:-$root/build/flow/results/6_final.odb}")
work=${PRODUCTION_TEST_DIR:-$root/build/production_test}
threads=4
time_limit=${PRODUCTION_TIME_LIMIT:-1800}
seed=${PRODUCTION_SEED:-7}
chain_file=${PRODUCTION_CHAIN_FILE:+$(realpath "$PRODUCTION_CHAIN_FILE")}

mkdir -p "$work"
cd "$work"
rm -rf logs
mkdir logs

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

bash "$root/scripts/gate_models.sh" "$odb" "$PWD"

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# Planted faults: storage bits stuck at one and at zero, the last with every
# field of the log at 0, write-mask pins stuck at enabled outside byte 0,
# inside it and in the top byte, and a word-line short and a coupling fault
# between neighbouring rows, one found by the ascending elements and one by
# the descending. BIST is started from the TAP only, since the register map
# has no BIST control.
cat > tests.txt <<'EOF'
bist_tap              +test=bist_tap
bist_tap_stuck_one    +test=bist_tap +stuck_macro=5 +stuck_row=37 +stuck_bit=22 +stuck_value=1
bist_tap_stuck_zero   +test=bist_tap +stuck_macro=7 +stuck_row=63 +stuck_bit=63 +stuck_value=0
bist_tap_stuck_first  +test=bist_tap +stuck_macro=0 +stuck_row=0 +stuck_bit=0 +stuck_value=1
bist_tap_mask_pin     +test=bist_tap +mask_macro=2 +mask_bit=13
bist_tap_mask_low     +test=bist_tap +mask_macro=6 +mask_bit=3
bist_tap_mask_top     +test=bist_tap +mask_macro=4 +mask_bit=63
bist_tap_short_up     +test=bist_tap +short_macro=3 +short_from=10 +short_to=11
bist_tap_couple_down  +test=bist_tap +coupling_macro=6 +coupling_aggressor=11 +coupling_victim=10 +coupling_bit=5
reset_run_rises       +test=reset_run_rises
reset_run_across      +test=reset_run_across
reset_run_requested   +test=reset_run_requested
reset_after_run       +test=reset_after_run
reset_run_at_release  +test=reset_run_at_release
reset_axi_write       +test=reset_axi_write
reset_axi_at_fall     +test=reset_axi_at_fall
tap_idcode_trst       +test=tap_idcode_trst
tap_idcode_tlr        +test=tap_idcode_tlr
tap_bypass            +test=tap_bypass
tap_ir_capture        +test=tap_ir_capture
tap_registers         +test=tap_registers
tap_trst_mid_scan     +test=tap_trst_mid_scan
scan_chains           script
scan_shift            script
EOF

# A subset can be named in PRODUCTION_TESTS.
if [ -n "${PRODUCTION_TESTS:-}" ]; then
  for name in $PRODUCTION_TESTS; do
    if ! grep -q "^$name " tests.txt; then
      echo "PRODUCTION FAIL $name: no such test"
      exit 1
    fi
  done
  grep -E "^($(echo $PRODUCTION_TESTS | tr ' ' '|')) " tests.txt > selected.txt
else
  cp tests.txt selected.txt
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

grep -v ' script$' selected.txt > simulated.txt || true
grep ' script$' selected.txt > scripted.txt || true

built=1
if [ -s simulated.txt ]; then
  start=$(date +%s)
  choom -n 800 -- verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module wcb_test_tb -Mdir obj --x-initial unique --timescale 1ns/1ps \
    macro_model.sv "$root/tb/wcb_test_tb.sv" netlist.v liberty_models.v gate_models.v > build.log 2>&1 || built=0
  echo "build $(( $(date +%s) - start )) s"
fi

# ------------------------------------------------------------------------------
# Run, one simulator thread per test
# ------------------------------------------------------------------------------

run_test() {
  local name=$1
  shift
  local begin=$(date +%s%N)
  local code=0
  choom -n 800 -- timeout "$time_limit" ./obj/Vwcb_test_tb +label="$name" "$@" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "logs/$name.log" 2>&1 || code=$?
  local end=$(date +%s%N)
  echo "$code $(awk -v span=$((end - begin)) 'BEGIN {printf "%.1f", span / 1e9}')" > "logs/$name.exit"
}

if [ "$built" -eq 1 ]; then
  while read -r name arguments; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    run_test "$name" $arguments &
  done < simulated.txt
  wait
else
  tail -20 build.log
  while read -r name arguments; do
    echo "PRODUCTION FAIL $name: the testbench did not build" > "logs/$name.log"
    echo "1 0.0" > "logs/$name.exit"
  done < simulated.txt
fi

# ------------------------------------------------------------------------------
# Scan chains of the same database
# ------------------------------------------------------------------------------

# scan_chains reads the chains from the database: balance, every flop outside
# the TAP on exactly one chain, and a lockup latch at every change of clock or
# branch. scan_shift shifts data through every chain of the netlist and
# measures the lengths itself, against PRODUCTION_CHAIN_FILE where given.
run_script_test() {
  local name=$1
  local log=logs/$name.log
  local begin=$(date +%s%N)
  local code=0
  case $name in
    scan_chains)
      SCAN_ODB=$odb choom -n 800 -- timeout "$time_limit" \
        openroad -no_init -exit -threads "$threads" "$root/scripts/check_chains.tcl" > "$log" 2>&1 || code=$?
      local lengths=$(sed -n 's/^chain lengths *//p' "$log" | tr ' ' '\n' | sort -n | sed -n '1p;$p' | paste -sd ' ')
      echo "FIGURE $name ${lengths% *} to ${lengths#* } cells, $(sed -n 's/^scan cells *//p' "$log"), $(sed -n 's/^lockups *//p' "$log") lockups" >> "$log"
      if grep -q '^CHECK PASS' "$log"; then
        echo "PRODUCTION PASS $name" >> "$log"
      else
        echo "PRODUCTION FAIL $name: $(grep -m1 '^FAIL' "$log" || echo 'no CHECK PASS line')" >> "$log"
      fi
      ;;
    scan_shift)
      SCAN_SIM_DIR=$work/scan_shift choom -n 800 -- timeout "$time_limit" \
        bash "$root/scripts/scan_shift_sim.sh" "$odb" $chain_file > "$log" 2>&1 || code=$?
      grep -q '^chain cells' "$log" && echo "FIGURE $name $(sed -n 's/^chain cells \([0-9]* to [0-9]*\), \([0-9]*\) in all, .*/\1 cells, \2 in all/p' "$log"), $(sed -n 's/.*, \([0-9]*\) lockup latches$/\1/p' "$log") lockups in the netlist; $(grep -m1 '^compared' "$log")" >> "$log"
      if grep -q '^SHIFT PASS' "$log"; then
        echo "PRODUCTION PASS $name" >> "$log"
      else
        echo "PRODUCTION FAIL $name: $(grep -m1 -E '^(mismatch|chain [0-9]+:|chains |the chains|SHIFT FAIL)' "$log" || echo 'no SHIFT PASS line')" >> "$log"
      fi
      ;;
  esac
  local end=$(date +%s%N)
  echo "$code $(awk -v span=$((end - begin)) 'BEGIN {printf "%.1f", span / 1e9}')" > "logs/$name.exit"
}

while read -r name arguments; do
  run_script_test "$name" < /dev/null
done < scripted.txt

# ------------------------------------------------------------------------------
# Verdicts and results table
# ------------------------------------------------------------------------------

failed=0
: > results.txt
while read -r name arguments; do
  read -r code seconds < "logs/$name.exit"
  verdict=$(grep -E "^PRODUCTION (PASS|FAIL) $name( |:|$)" "logs/$name.log" | tail -1 || true)
  figure=$(sed -n "s/^FIGURE $name //p" "logs/$name.log" | tail -1)
  if [ "$code" -eq 124 ]; then
    result=FAIL
    figure="time-out after $time_limit s"
  elif [ -z "$verdict" ]; then
    result=FAIL
    figure="no verdict line, exit code $code"
  elif [[ $verdict == "PRODUCTION PASS $name" && $code -eq 0 ]]; then
    result=PASS
  else
    result=FAIL
    figure=${verdict#PRODUCTION FAIL $name: }
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  printf '%s\t%s\t%s\t%s\n' "$name" "$result" "$figure" "$seconds" >> results.txt
  echo "PRODUCTION $result $name ($seconds s)"
done < selected.txt

awk -F '\t' '
  BEGIN { print "| Test | Result | Figure |"; print "|---|---|---|" }
  { printf "| %s | %s | %s |\n", $1, $2, $3 }' results.txt > results.md

awk -F '\t' '
  { name[NR] = $1; result[NR] = $2; figure[NR] = $3
    if (length($1) > w1) w1 = length($1)
    if (length($3) > w3) w3 = length($3) }
  function rule() { printf "%s  %s  %s\n", dashes(w1), dashes(6), dashes(w3) }
  function dashes(n,  s) { s = ""; while (n-- > 0) s = s "="; return s }
  END {
    if (w1 < 4) w1 = 4
    if (w3 < 6) w3 = 6
    rule()
    printf "%-*s  %-6s  %s\n", w1, "Test", "Result", "Figure"
    rule()
    for (i = 1; i <= NR; i++) printf "%-*s  %-6s  %s\n", w1, name[i], result[i], figure[i]
    rule()
  }' results.txt > results.rst

total=$(wc -l < selected.txt)
if [ "$failed" -eq 0 ]; then
  echo "PRODUCTION PASS: $total tests on $odb"
else
  echo "PRODUCTION FAIL: $failed of $total tests on $odb"
  exit 1
fi
