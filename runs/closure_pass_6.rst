Closure pass 6
==============

This pass replaced the routed ECO, which had stopped run ``clean_12`` in its
detailed route, and took ``clean_12``'s routed database (``make route`` of
commit d889852, whose RTL is that of the present tree) through the ECO, the
views and ``make signoff`` twice: run ``eco_13`` with the first form of the
new ECO and run ``eco_14`` with the second. Both used 14 threads, each in a
build folder copied from ``clean_12``'s with its stage signatures matching
the committed files up to the routed database.

Why the routed ECO changed
--------------------------

``clean_12``'s ECO (record *Closure pass 5*) rerouted only the changed nets
and gave nets without guides over their pins boxes on M1 to M4; its
detailed route stood at 74 violations (M2 shorts and line-end spacing inside
the boxes). Its detailed-route session cleared every other net's guides, so
the router could not move their wires; that is the likely cause, not tried
further. The same run also showed that the ECO's hold repair at FF, which
sees the fast corner alone, had put a delay buffer on ``m_axi_awready``'s
net and taken the write master's lead counter from +23.6 to -29.1 ps at SS.

Changes (commits 3624631 to 2358641):

- The swap session lists the nets of the paths with less than 30 ps of
  setup slack at SS (246 on ``clean_12``'s database); the hold repair at FF
  keeps off them, at a margin of 8 ps (4 ps before).
- The routed ECO legalizes its new and resized cells, then removes every
  wire and routes the whole block again in the first route's settings.
- ``eco_14`` only: the global-route stage's slew repair runs on the new
  global routes in a session of its own (``flow/eco_route_repair.tcl``)
  before the detailed route.
- After the new detailed route: extraction, threshold swaps for setup and
  slew at SS, and their hold check at FF, which keep every wire.

The incremental ECO stays in ``flow/eco_incremental`` with its guide test,
outside the flow and CI; it ran in the flow up to commit 82d593a.

Run ``eco_13`` (commit ec44d46)
-------------------------------

=====================================  ==========================================
step                                   result
=====================================  ==========================================
swaps on the routed database           -77.2 -> +12.6 ps (262 setup, 153 slew)
hold at FF                             10 swaps reverted, 210 delay buffers,
                                       worst +8.0 ps
before the ECO's repair (SS)           -7.3 ps (``clean_12``: -29.1 ps)
repair                                 31 buffers, 10 + 251 drivers resized
new global route                       146 gcells over (M6 44, M7 96), 5 min
new detailed route                     0 violations after 8 passes
after extraction                       setup +4.2 ps at SS, hold +3.7 ps at FF
sign-off                               SIGNOFF FAIL, 24 passed
=====================================  ==========================================

Sign-off (``make signoff`` of ec44d46, 02:19 to 03:00): slack 36 of 36
(setup +4.2 ps at SS, hold +5.6 ps at FF), routing, DRC, LVS and parasitics
passed every item but the pending rows of ``clean_9``'s open net and of
M6.W.3 and M7.W.3, under which nothing failed (rows removed, commit
0351fce); power 96.0 mW, IR drop 9.8 mV, gate-level bench 24 of 24,
equivalence and RTL comparison passed. Electrical: 156 pins over 80 ps at
SS, worst ``u_block_writer.cell_27723/A1`` at 164.1 ps: an ``INVx1`` whose
load 11 um away was reached over 13.3 fF of wire that the new global route
took 30 um south and back round congested gcells (3.0 fF in the first
route), which nothing in the ECO had timed. Project checks: placed and final
floorplan checks, SLVT 5.6%, scan shift and four-state reset passed; clock
report FAIL (insertion 417.2 ps, skew 63.8 ps, both within target; 67 tree
pins over 40 ps at SS, worst 103.6 ps at ``clkbuf_fb_clk_core_express_3/A``;
85.7% of non-leaf clock wire on M6 and M7).

Run ``eco_14`` (commit 2358641)
-------------------------------

The swap and hold sessions of ``eco_14`` are ``eco_13``'s (same scripts and
inputs; their outputs copied); from the routed ECO on it ran its own
sessions in the order of the Makefile, and ``make finish``, ``make views``
and ``make signoff`` took the ECO stage as done by its signature.

=====================================  ==========================================
step                                   result
=====================================  ==========================================
new global route                       as ``eco_13``: 146 gcells over
on the new global routes               130 pins over 80 ps, 638 over 68 ps (SS,
                                       test inputs free)
slew repair on them                    1,178 buffers on 631 nets, 229 resized,
                                       6 drivers stepped up; 2 pins over 80 ps
                                       and 11 over 68 ps left, setup -5.4 ps
                                       at the global-route estimate
new detailed route                     0 violations after 17 passes (46 min)
after extraction                       setup +5.5 ps at SS, 18 slew swaps,
                                       hold +1.1 ps at FF
pins over 80 ps at SS (flow's timer)   23: 13 on ``clk_core``'s east branch
                                       line, 10 data pins up to 98.7 ps
=====================================  ==========================================

The 13 clock pins are the inputs of the leaf-balancing delay buffers that
hang off ``clknet_fb_clk_core_express_branch_east``: one ``BUFx24`` at x 210
um drives 15 loads over 100 um of the express line, and the far loads see up
to 106.1 ps. The ECO repairs data nets only; a repeater in that line is a
clock-tree change (``flow/clock_tree.tcl``), for a new run from the clock
tree stage.

Sign-off (``make signoff`` in a checkout of commit 0351fce with the views
that the run built, 04:02 to 04:25; check lines in
``runs/signoff_eco_14.txt``, figures in ``runs/signoff.csv``): **SIGNOFF
OPEN**, 28 checks passed, open: ``electrical`` (23 pins over 80 ps at SS, 12
at TT and FF, on its pending row). Slack 36 of 36: setup +5.5 ps at SS, hold
+1.1 ps at FF (at a memory's write data pin). Routing, DRC (no marker in the
judged rules on the 76 of the die's 378 windows that the deck drew; 44,326
markers in 16 rules that sign-off does not judge), LVS, parasitics, grid,
IR drop (9.8 mV,
1.4%), power (96.1 mW), clocks, equivalence, RTL comparison, gate-level bench
(24 of 24), bench (16 of 16), coverage, mutants, sdc and crossings passed.

Project checks in the same ``make signoff``: placed and final floorplan
checks, SLVT share 5.5% of 127,263 instances, chains 2,483 to 2,486 flops,
scan shift of the final netlist and four-state reset passed; clock report
FAIL (``runs/clock_summary_eco_14.txt``): insertion 417.8 ps and skew
63.5 ps at SS within target, 76 tree pins over 40 ps at SS (worst 106.1 ps,
the same east branch line), 85.6% of non-leaf clock wire on M6 and M7
against 90%.

The views that the run built (LEF, five timing models, five constraint
files) are committed under ``views/``; each constraint file was read back in
plain OpenSTA with the views and matched sign-off's slack at every port
(1,330 port slacks in each func file and 1,324 in each shift file, largest
difference 0.002 ps).

The model check (``scripts/model_check.py`` of ``make model-check``, 5 jobs
of 2 threads, after the sign-off) timed each of the five models against the
flat timing of the same layout: 1,296 port checks in each func model and
1,290 in each shift model, none off by more than 5 ps or 2%.

Not done in this pass: the clock line's repeater and a run from the clock
tree stage; a clean ``make signoff`` from an empty build folder of the
present flow (both runs began from ``clean_12``'s routed database).
