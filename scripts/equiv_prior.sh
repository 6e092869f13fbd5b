#!/usr/bin/env bash
# ==============================================================================
# equiv_prior.sh    Sequential equivalence of retimed units to prior RTL
# ==============================================================================

set -euo pipefail
trap 'echo "EQUIV FAIL: $BASH_COMMAND did not complete"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
work=${EQUIV_DIR:-$root/build/equiv}
prior_dir=$root/tests/cases/prior

# Retimed state of each unit, which the proof must compare
declare -A retimed=(
  [wcb_rfo_control]="blocked wait_seq"
  [wcb_drain]="idle_count"
)

# Other sources of each unit
declare -A sources=(
  [wcb_rfo_control]=""
  [wcb_drain]="$root/rtl/wcb_clock_gate.sv"
)

# Sizes: the top's and the units' default
entries_of() {
  sed -n 's/^ *parameter int ENTRIES *= *\([0-9][0-9]*\).*/\1/p' "$1" | head -1
}
top_entries=$(entries_of "$root/rtl/wcb.sv")
default_entries=$(entries_of "$root/rtl/wcb_rfo_control.sv")
if [ -z "$top_entries" ] || [ -z "$default_entries" ]; then
  echo "EQUIV FAIL: ENTRIES not found in rtl/wcb.sv or rtl/wcb_rfo_control.sv"
  exit 1
fi
sizes=$(printf '%s\n' "$top_entries" "$default_entries" | sort -un)

mkdir -p "$work"
cd "$work"

# The clock gate is modelled as a gated AND, so that a gated clock that
# differs between the versions shows as a difference.
cat > icg_model.v <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF

# ------------------------------------------------------------------------------
# Proof of one unit at one size
# ------------------------------------------------------------------------------

# Arguments: unit, file that stands for its current RTL, ENTRIES, log name.
# Prints one EQUIV PASS or EQUIV FAIL line and returns 0 only on a pass.
prove() {
  local unit=$1 current=$2 entries=$3 name=$4
  local prior=$prior_dir/$unit.sv
  local file result signal side exposed

  if [ -z "${retimed[$unit]+set}" ]; then
    echo "EQUIV FAIL $unit: no prior version is kept for this unit"
    return 1
  fi
  for file in "$prior" "$current" ${sources[$unit]}; do
    if [ ! -f "$file" ]; then
      echo "EQUIV FAIL $unit: $file is missing"
      return 1
    fi
  done

  # Every named signal that both versions have, registers included, is exposed
  # and compared, so the induction holds the shared state equal and the ports
  # with it. Registers behind a clock gate are cut into free inputs that the
  # versions share, and their data and gated clocks are compared instead.
  cat > "$name.ys" <<EOF
read_verilog icg_model.v
read_slang $prior ${sources[$unit]} --top $unit -G ENTRIES=$entries --no-implicit-memories
hierarchy -top $unit
proc
flatten
rename $unit gold
design -stash gold
read_verilog icg_model.v
read_slang $current ${sources[$unit]} --top $unit -G ENTRIES=$entries --no-implicit-memories
hierarchy -top $unit
proc
flatten
rename $unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean
expose -evert-dff gold/t:\$*dff* gold/w:clk %co1:+[CLK] %d
expose -evert-dff gate/t:\$*dff* gate/w:clk %co1:+[CLK] %d
opt_clean
expose -shared gold gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 8 miter
EOF

  # The initial zeros only seed the base case. rst_n is a free input and is
  # never driven, and the induction step at length 1 holds from every state
  # in which the compared signals agree, so the registers that have no reset
  # are covered and so is every state after any reset.
  result=pass
  yosys -q -l "$name.log" "$name.ys" > /dev/null 2>&1 || result=fail
  grep -q "Base case for induction length 1 proven" "$name.log" || result=fail
  grep -q "Induction step proven: SUCCESS" "$name.log" || result=fail
  for signal in ${retimed[$unit]}; do
    for side in gold gate; do
      if ! grep -q "New module port: $side/$signal\$" "$name.log"; then
        echo "$unit: $signal of $side is not compared"
        result=fail
      fi
    done
  done
  exposed=$(grep -c "New module port: gate/" "$name.log" || true)

  if [ $result = pass ]; then
    echo "EQUIV PASS $unit ENTRIES=$entries: $(basename "$current") equals the prior version, $exposed internal signals compared besides the ports"
    return 0
  fi
  grep -E "ERROR|failed|FAIL" "$name.log" | head -5 || true
  echo "EQUIV FAIL $unit ENTRIES=$entries: see $work/$name.log"
  return 1
}

# ------------------------------------------------------------------------------
# Planted differences
# ------------------------------------------------------------------------------

# Arguments: name, unit, text of the current RTL, its replacement. The copy
# must differ from the RTL in exactly one line.
plant() {
  local name=$1 unit=$2 from=$3 to=$4
  local planted=$work/plant_$name.sv

  if [ "$(grep -cF -- "$from" "$root/rtl/$unit.sv")" != 1 ]; then
    echo "PLANT FAIL $name: the text to replace is not found once in rtl/$unit.sv"
    return 1
  fi
  FROM=$from TO=$to perl -pe 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$root/rtl/$unit.sv" > "$planted"
  if [ "$(diff "$root/rtl/$unit.sv" "$planted" | grep -c '^>' || true)" != 1 ]; then
    echo "PLANT FAIL $name: the copy does not differ in one line"
    return 1
  fi

  # A fail counts only with a counterexample from the base case, so that a
  # copy that does not build is not taken for a caught difference.
  if prove "$unit" "$planted" "$top_entries" "plant_$name"; then
    echo "PLANT FAIL $name: the proof passed on a planted difference"
    return 1
  fi
  if ! grep -q "model found for base case: FAIL" "$work/plant_$name.log"; then
    echo "PLANT FAIL $name: the proof stopped without a counterexample"
    return 1
  fi
  echo "PLANT PASS $name: the proof fails with a counterexample, as it must"
  return 0
}

# ------------------------------------------------------------------------------
# Proofs, then the planted differences at the top's size
# ------------------------------------------------------------------------------

status=0
for entries in $sizes; do
  for unit in wcb_rfo_control wcb_drain; do
    prove "$unit" "$root/rtl/$unit.sv" "$entries" "${unit}_$entries" || status=1
  done
done

# An entry allocated behind an open beat is no longer held back in the cycle
# after its lookup, so it can issue its RFO at that edge.
plant hold_back wcb_rfo_control \
  'assign ready = state_request & ~blocked;' \
  'assign ready = state_request & ~blocked_q;' || status=1

# The close compare reads the registered count, which a merge in the
# previous cycle has not yet restarted.
plant idle_compare wcb_drain \
  '(idle_count >= cfg_idle_limit)' \
  '(idle_count_q >= cfg_idle_limit)' || status=1

exit $status
