#!/bin/bash
# The routed ECOs' guide check (flow/eco_guides.tcl) on a small routed block (generated here from the kit's cells), with the
# incremental global route opened after the new buffer is made, as the routed ECOs do:
#  1. the buffer beside its loads: its new net nn has no guides and gets guides over its pins' gcells, n0
#     keeps the guides that cover its pins, and both are routed
#  2. the buffer away from the old route: a pin of n0 lies outside its guides, n0 gets guides over its
#     pins' gcells as well, and both are routed
#  3. the buffer far from the old route, its net's pins spanning over 20 um: with the flow's box limit the
#     net gets guides over its pins' gcells and is routed; with the limit at 20 um (ECO_BOX_SPAN_UM) the
#     check stops (the check seen to fail on a bad input)
# Usage: tests/eco_guides/run.sh [out folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export OUT=${1:-$here/../../build/eco_guides}
export ECO_GUIDES=$here/../../flow/eco_guides.tcl
mkdir -p "$OUT"
gunzip -c "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" > "$OUT/invbuf.lib" || exit 1
openroad -no_init -exit "$here/block.tcl" > "$OUT/block.log" 2>&1 || { echo "FAIL: the small block did not route"; tail -5 "$OUT/block.log"; exit 1; }
status=0
ORDER=after LOADS="l0 l1 l2 l3" openroad -no_init -exit "$here/eco.tcl" > "$OUT/near.log" 2>&1
if grep -q "given guides over their pins' gcells on M1 to M4: nn$" "$OUT/near.log" && grep -q "every net routed" "$OUT/near.log"; then
  echo "pass: new net without guides given its pins' gcells and routed, both nets routed"
else echo "FAIL: new net without guides (see $OUT/near.log)"; status=1; fi
ORDER=after LOADS="l0 l1 l2 l3" NB_X=6.0 NB_Y=25.11 openroad -no_init -exit "$here/eco.tcl" > "$OUT/away.log" 2>&1
if grep -q "given guides over their pins' gcells on M1 to M4: n0 nn" "$OUT/away.log" && grep -q "every net routed" "$OUT/away.log"; then
  echo "pass: a pin outside its net's old guides: the net given its pins' gcells, both nets routed"
else echo "FAIL: a pin outside its net's old guides (see $OUT/away.log)"; status=1; fi
ORDER=after LOADS="l0 l1 l2 l3" NB_X=26.0 NB_Y=27.0 openroad -no_init -exit "$here/eco.tcl" > "$OUT/far.log" 2>&1
if grep -q "given guides over their pins' gcells on M1 to M4: n0" "$OUT/far.log" && grep -q "every net routed" "$OUT/far.log"; then
  echo "pass: a net over 20 um without guides over its pins given its pins' gcells and routed"
else echo "FAIL: a net over 20 um without guides over its pins (see $OUT/far.log)"; status=1; fi
ECO_BOX_SPAN_UM=20 ORDER=after LOADS="l0 l1 l2 l3" NB_X=26.0 NB_Y=27.0 openroad -no_init -exit "$here/eco.tcl" > "$OUT/far_limit.log" 2>&1
if grep -q "without usable guides: {n0 (pins over" "$OUT/far_limit.log" && ! grep -q "every net routed" "$OUT/far_limit.log"; then
  echo "pass: with the box limit at 20 um, a net over it without guides over its pins stops the check"
else echo "FAIL: the box limit at 20 um (see $OUT/far_limit.log)"; status=1; fi
exit $status
