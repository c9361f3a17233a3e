#!/bin/bash
# The ECO's delay buffers for hold misses on routed wires (flow/hold_buffers.tcl), on a small routed block
# whose capture flops are clocked six buffers (f1[0], named with brackets as the design's registers are)
# and two buffers (f2) after their launch flops, and a third (f4) one buffer after, which meets hold by
# about 5 ps. In rounds of repair, route of the marked nets, extraction and check, as the flow's last
# ECO step runs them:
#  1. the routed block misses hold, and the check stops on it (the check seen to fail on a bad input)
#  2. the repair buffers the failing paths alone, f4 keeps its path, only the marked nets are routed again,
#     and the rounds go on until hold is met
#  3. with the data net dont-touch, as a setup-critical net is, the repair leaves the endpoint and delay
#     buffers go at the endpoint pin, until hold is met
#  4. with an unrelated net's wire removed (q2), the reroute takes that net up as well
# Usage: tests/hold_fix/run.sh [out folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export OUT=${1:-$here/../../build/hold_fix}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$OUT"
gunzip -c "$lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz" > "$OUT/invbuf.lib" || exit 1
cp "$lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib" "$OUT/seq.lib" || exit 1
openroad -no_init -exit "$here/block.tcl" > "$OUT/block.log" 2>&1 || { echo "FAIL: the small block did not route"; tail -5 "$OUT/block.log"; exit 1; }
status=0

STAGE=routed openroad -no_init -exit "$here/extract.tcl" > "$OUT/extract_routed.log" 2>&1 || { echo "FAIL: extraction of the routed block"; exit 1; }
if STAGE=routed openroad -no_init -exit "$here/check.tcl" > "$OUT/check_routed.log" 2>&1; then
  echo "FAIL: the routed block passed the hold check (see $OUT/check_routed.log)"; status=1
elif grep -q "HOLD UNMET" "$OUT/check_routed.log"; then
  echo "pass: the routed block misses hold and the check stops: $(grep -o 'worst .* ps' "$OUT/check_routed.log")"
else echo "FAIL: the hold check of the routed block stopped for another reason (see $OUT/check_routed.log)"; status=1; fi

for case in repair tight lost; do
  tight=""
  lose=""
  [ $case = tight ] && tight=q0
  [ $case = lost ] && lose=q2
  from=routed
  result=""
  for round in 1 2 3; do
    stage=${case}_$round
    log=$OUT/fix_$stage.log
    if ! FROM=$from STAGE=$stage TIGHT="$tight" LOSE="$lose" openroad -no_init -exit "$here/fix.tcl" > "$log" 2>&1 \
      || ! STAGE=$stage openroad -no_init -exit "$here/extract.tcl" > "$OUT/extract_$stage.log" 2>&1; then
      result="FAIL: $case: round $round stopped (see $log)"; break
    fi
    if STAGE=$stage openroad -no_init -exit "$here/check.tcl" > "$OUT/check_$stage.log" 2>&1; then
      result="met"; break
    fi
    grep -q "HOLD UNMET" "$OUT/check_$stage.log" || { result="FAIL: $case: the check of round $round stopped (see $OUT/check_$stage.log)"; break; }
    echo "  $case round $round: $(grep '^added:' "$log"), $(grep -o '[0-9]* nets rerouted, every other wire kept' "$log"); $(grep -o 'HOLD UNMET.*' "$OUT/check_$stage.log")"
    from=$stage
  done
  if [ "$result" != met ]; then
    echo "${result:-FAIL: $case: hold unmet after three rounds}"; status=1
  elif [ $case = tight ] && ! grep -q "a delay buffer at each" $OUT/fix_${case}_*.log; then
    echo "FAIL: $case: the endpoint was not buffered at its pin"; status=1
  elif [ $case = lost ] && ! grep -q " 1 other nets without a wire" $OUT/fix_${case}_1.log; then
    echo "FAIL: $case: the net without a wire was not taken up"; status=1
  else
    echo "pass: $case: round $round: $(grep '^added:' "$log"), $(grep -o '[0-9]* nets rerouted, every other wire kept' "$log"); $(grep -o 'met, worst .* ps' "$OUT/check_$stage.log")"
  fi
done
exit $status
