#!/bin/bash
# ==============================================================================
# hold_fix.sh    Koto-WCB hold fix in each sign-off mode (flow/hold_fix.tcl)
# ==============================================================================
#
# Usage: hold_fix.sh ROUTED_ODB ROUTED_SPEF OUT_ODB
#
# Each round times every sign-off mode at SS, TT and FF on the routed database
# and its extraction, and the setup slack at the slow corner at every pin of
# the paths found. The first round fixes every endpoint under HOLD_TARGET ps
# of hold slack; a later round fixes only where hold is still missed. A fix
# adds delay cells, routes their nets and extracts the result for the next
# round. The stage ends when no endpoint is under the target, or when hold is
# met after a fix, and fails when hold is still missed after HOLD_ROUNDS
# fixes or when setup at the slow corner is missed in any mode.
#
# Environment: the back end's (flow/backend.mk), with HOLD_DIR, HOLD_LIBS_SS,
# HOLD_LIBS_TT, HOLD_LIBS_FF, BACKEND_LOGS, ECO_DIR and the thread counts.

set -euo pipefail

routed_odb=$1
routed_spef=$2
out_odb=$3

dir=$HOLD_DIR
logs=$BACKEND_LOGS
rounds=${HOLD_ROUNDS:-2}
export HOLD_TARGET=${HOLD_TARGET:-4}
export HOLD_SETUP_MARGIN=${HOLD_SETUP_MARGIN:-15}
# Timing sessions six at a time at two threads each; fix and route at the
# back end's count
sessions=${HOLD_SESSIONS:-6}
session_threads=${HOLD_SESSION_THREADS:-2}
threads=${HOLD_THREADS:-8}
modes="func bist shift jtag"

mkdir -p "$dir" "$logs"
export HOLD_DIR=$dir

# Sessions of one round, each "step mode corner", run side by side
timing_round() {
  local odb=$1 spef=$2 round=$3 step=$4
  shift 4
  printf '%s\n' "$@" | xargs -P "$sessions" -I{} bash -c '
    set -eo pipefail
    mode=${1%:*}; corner=${1#*:}
    case $corner in SS) libs=$HOLD_LIBS_SS ;; TT) libs=$HOLD_LIBS_TT ;; FF) libs=$HOLD_LIBS_FF ;; esac
    if [ "$2" = paths ]; then out=$HOLD_DIR/paths_${mode}_$corner.txt; else out=$HOLD_DIR/setup_$mode.txt; fi
    HOLD_STEP=$2 HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_LIB_FILES="$libs" HOLD_ODB=$3 HOLD_SPEF=$4 HOLD_OUT=$out \
      openroad -no_init -exit -threads '"$session_threads"' -log '"$logs"'/5_4_hold_${5}_$2_${mode}_$corner.log \
      flow/hold_fix.tcl | grep -v "^\[WARNING STA-1212\]"
  ' bash {} "$step" "$odb" "$spef" "$round"
}

# Endpoints under the target and with negative slack in the last timing round
summary() {
  cat "$dir"/paths_*.txt.summary | awk -v field="$1" '{ n += $field } END { print n + 0 }'
}

odb=$routed_odb
spef=$routed_spef
round=0
while :; do
  rm -f "$dir"/paths_* "$dir"/setup_*
  pairs=""
  for mode in $modes; do for corner in SS TT FF; do pairs="$pairs $mode:$corner"; done; done
  timing_round "$odb" "$spef" "$round" paths $pairs
  setup_pairs=""
  for mode in $modes; do setup_pairs="$setup_pairs $mode:SS"; done
  timing_round "$odb" "$spef" "$round" setup $setup_pairs

  under=$(summary 3)
  misses=$(summary 4)
  echo "hold_fix: round $round: $under endpoints under $HOLD_TARGET ps, $misses with hold missed"
  for file in "$dir"/paths_*.txt.summary "$dir"/setup_*.txt.summary; do
    echo "  $(basename "$file" .txt.summary): $(cat "$file")"
  done
  setup_missed=$(cat "$dir"/setup_*.txt.summary | awk '$1 < 0 { n++ } END { print n + 0 }')
  if [ "$setup_missed" -gt 0 ]; then
    echo "hold_fix: setup missed at SS in $setup_missed modes after round $round" >&2
    exit 1
  fi
  if [ "$under" -eq 0 ] || { [ "$round" -gt 0 ] && [ "$misses" -eq 0 ]; }; then
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "hold_fix: hold still missed at $misses endpoints after $round rounds" >&2
    exit 1
  fi

  round=$((round + 1))
  HOLD_STEP=fix HOLD_ROUND=$round HOLD_ODB=$odb HOLD_SPEF=$spef \
    openroad -no_init -exit -threads "$threads" -log "$logs/5_4_hold_${round}_fix.log" flow/hold_fix.tcl | grep -v "^\[WARNING STA-1212\]"
  HOLD_STEP=route HOLD_OUT=$dir/hold_$round.odb \
    openroad -no_init -exit -threads "$threads" -log "$logs/5_4_hold_${round}_route.log" flow/hold_fix.tcl | grep -v "^\[WARNING STA-1212\]"
  ECO_STEP=extract ECO_ODB=$dir/hold_$round.odb ECO_SPEF=$dir/hold_$round.spef \
    openroad -no_init -exit -threads "$threads" -log "$logs/5_4_hold_${round}_extract.log" flow/eco.tcl | grep -v "^\[WARNING STA-1212\]"
  odb=$dir/hold_$round.odb
  spef=$dir/hold_$round.spef
done

cp "$odb" "$out_odb"
echo "hold_fix: $out_odb from $(basename "$odb") after $round fixes"
