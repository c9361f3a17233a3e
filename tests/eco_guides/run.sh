#!/bin/bash
# The routed ECO's guide handling on a small routed block (generated here from the kit's cells):
#  1. the incremental route opened after the buffer is made: nn gets no guides and the check stops
#     (the check seen to fail, as it would have on run clean_9's net23920)
#  2. the same with nn inside one gcell: the check gives it the guides of its gcell and it is routed
#  3. the incremental route opened before the buffer is made (flow/eco_route.tcl): both nets routed
# Usage: tests/eco_guides/run.sh [out folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export OUT=${1:-$here/../../build/eco_guides}
export ECO_ROUTE=$here/../../flow/eco_route.tcl
mkdir -p "$OUT"
gunzip -c "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" > "$OUT/invbuf.lib" || exit 1
openroad -no_init -exit "$here/block.tcl" > "$OUT/block.log" 2>&1 || { echo "FAIL: the small block did not route"; tail -5 "$OUT/block.log"; exit 1; }
status=0
ORDER=after LOADS="l0 l1 l2 l3" openroad -no_init -exit "$here/eco.tcl" > "$OUT/after.log" 2>&1
if grep -q "nets to reroute have no global route: {nn" "$OUT/after.log" && ! grep -q "every net routed" "$OUT/after.log"; then
  echo "pass: route opened after the buffer: the check stops on nn"
else echo "FAIL: route opened after the buffer: the check did not stop on nn"; status=1; fi
ORDER=after LOADS="l0" openroad -no_init -exit "$here/eco.tcl" > "$OUT/after_local.log" 2>&1
if grep -q "local nets to reroute given the guides of their gcell: nn" "$OUT/after_local.log" && grep -q "every net routed" "$OUT/after_local.log"; then
  echo "pass: local net without guides: given its gcell's guides and routed"
else echo "FAIL: local net without guides"; status=1; fi
ORDER=before LOADS="l0 l1 l2 l3" openroad -no_init -exit "$here/eco.tcl" > "$OUT/before.log" 2>&1
if grep -q "every net routed" "$OUT/before.log" && ! grep -q "local nets to reroute" "$OUT/before.log"; then
  echo "pass: route opened before the buffer: both nets routed from their own guides"
else echo "FAIL: route opened before the buffer"; status=1; fi
exit $status
