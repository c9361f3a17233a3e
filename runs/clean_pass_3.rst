Clean pass, third run
=====================

This pass changed the placement density, tried two synthesis settings (undone), then
started ``make signoff`` once more from a fresh clone with an empty build
folder (run ``clean_4``, commit e1cf519), with only the trials below beside
it.

Placement density
-----------------

Cause. The floorplan sized every placement region from its synthesized cell
area at a density of 0.65 and left the spare width of the core as empty gaps
between the units under the memory row (36.7 um in ``clean_3``). Repair, the
clock tree and hold buffers then added a fifth to the cell area (55% of the
core at the floorplan, 66% at the end of the global-route stage in
``clean_3``), so the regions ended near 0.79 on average, and the 10 um
squares of the block writer and reference coder reached 98.6% (run
``density_1``, second clean pass). Detailed routing of ``clean_3`` converged
slowly there.

Changes (commit e1cf519):

- The floorplan tries the plan at densities from 0.65 down in steps of 0.01
  and keeps the lowest that still fits the core; on ``clean_3``'s netlist
  that is 0.60, and the units under the memory row stand 1.89 um apart (were
  about 9.7 um).
- Global placement takes a target density 0.03 above the regions' (0.63).
- The repair of slew and capacitance after global placement runs with the
  test inputs free and 15% under the limit, as the global-route repair does:
  in ``clean_3`` the global-route repair still found 3,111 pins over that
  target and added 2,521 buffers into full rows.

Same netlist, placement stage (run ``dens_1``: ``clean_3``'s synthesized
netlist through floorplan and placement with the new flow; counts of cell
area in 10 um squares, as in ``density_1``):

==============================  ============  ============
figure at the end of placement  clean_3       dens_1
==============================  ============  ============
regions' density                0.65          0.60
slew violations found           6,092         8,022
buffers inserted                13,533        16,409
cell area (um2)                 21,056        21,379
setup at SS (ps)                +2.3          +11.1
squares over 75%                42            23
squares over 85%                5             2
densest square                  91.4%         85.8%
==============================  ============  ============

The same netlist through the global-route stage at 3 threads (``dens_1``,
beside ``clean_4``), counted on the final global-route database:

==============================  ============  ============
figure at the end of global     clean_3       dens_1
route
==============================  ============  ============
cell area (um2)                 23,105        22,953
squares over 75%                137           92
squares over 85%                60            18
densest square                  98.6%         93.7%
slew pins found by the repair   3,111         1,191
buffers added by the repair     2,521         1,412
setup at SS after the repair    -10.7 ps      -34.4 ps
hold at FF at the end           +10.6 ps      +10.6 ps
==============================  ============  ============

The crowding fell by two thirds at the 85% mark, at a cost in setup with
global-route parasitics of about 24 ps on this netlist (not traced on
``dens_1``; on ``clean_4`` below, the worst paths carry chains of the small
buffers that the placement repair put on long nets). The densest squares
moved from the reference coder and block writer to the write master and box
store column (x 290-310 um) and the strip builder (x 30-40 um).

Run ``clean_4``
---------------

``make signoff NUM_THREADS=12`` ran in a fresh clone of commit e1cf519
beside the project checkout, its build folder a link to an empty folder,
from 16:34. ``dens_1`` (3 threads), eleven syntheses and one CI run (3
threads) ran beside it. Synthesis to the end of the global-route stage took
1 h 30 min without a stop. The flow's own figures at the end of each stage,
functional mode:

==========================  ==========  ==========  ==========
stage                       corner      setup (ps)  hold (ps)
==========================  ==========  ==========  ==========
placement, legalized        SS          -55.1       -6.3
placement                   SS          -4.0        -6.3
tree                        SS          +0.8        -107.4
tree, FF hold session       FF          --          +4.8
setup repair                SS          +0.1        +13.1
global route                SS          -42.2       -14.5
FF hold at global route     FF          --          +14.2
slow-corner repair          SS          -55.1       +18.5
FF hold again               FF          --          +10.6
routed, before the ECO      SS          -67.0       +24.9
after the ECO               SS          +0.3        +17.7
after the ECO, FF session   FF          --          +3.1
final database              SS          -1.2        +17.7
==========================  ==========  ==========  ==========

No overflow was left at global route (M2 56.3%, M4 50.4%, M6 35.2% of their
resources; M5 14.7%, M7 3.3%). The slow-corner repair found 1,214 pins over
its slew target in its first round (1,395 buffers) and 86 in its second (92),
against 3,111 and 292 in ``clean_3``; its setup repair reached +8.4 ps on its
fixed parasitics, but with the global routes of its new cells the stage ended
at -55.1 ps (TNS -2,468.5 ps), led by paths from
``u_frame_ctrl.frame_abort`` through the strip builder to the intake's box
registers, launched at 541.1 ps of clock latency and captured at 448.6 ps,
with runs of up to five BUFx2 slew and wire buffers in series.

Detailed routing converged to no violation in 22 iterations and 2 h 7 min
at 12 threads: 77,722 / 18,009 / 14,973 / 2,535 / 1,154 / 817 / 648 / 608 /
439 / 321 / 201 / 143 / 57 / 39 / 38 / 16 / 6 / 5 / 3 / 3 / 3 / 0 (``clean_3``:
106,403 / 38,185 / 34,565 / 16,929 after iterations 0 to 3, 11,300 after 7).
993,366 um of wire and 1,503,423 vias.

The ECO, with parasitics extracted from the routed wires, took setup at SS
from -67.0 ps to +0.3 ps with 1,446 swaps to the super-low threshold, and
swapped 58 slew drivers (137 pins over their limit to 39, whose drivers were
already super-low); the fast-corner session found no swapped cell under
2 ps of hold (worst +3.1 ps). The final database has 22,968 um2 of cells,
66% of the core.

Sign-off of ``clean_4``
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` started from ``make signoff`` at 20:39 on the final database,
views and GDS and ended at 21:12: SIGNOFF FAIL, 21 checks passed; failed:
gatesim, equiv, rtl, power, ir, clocks; open: electrical. The check lines as
printed, with the first failing item of each failed or open check, are in
``runs/signoff_clean_4.txt``, and its figures in ``runs/signoff.csv``.

Passed: lock, placement, size, design, structure, coverage, bench, grid,
crossings, mutants, macros, LVS, parasitics, slack (36 of 36), corners, DRC,
routing, exceptions, constrained, sdc and goals. Worst slack from sign-off's
reports:

=====  ==================  ==================  ==================
mode   SS setup / hold     TT setup / hold     FF setup / hold
=====  ==================  ==================  ==================
func   +4.1 / +17.7 ps     +215.9 / +10.7 ps   +274.5 / +3.1 ps
shift  +4386 / +17.7 ps    +4612 / +10.7 ps    +4689 / +3.1 ps
=====  ==================  ==================  ==================

Electrical stays open under its row: 39 pins over 80 ps at SS in each mode,
18 at TT and FF (``clean_1``: 2,813, 57 and 42); the worst is the output
``m_axi_awlen[2]`` at 139.6 ps at SS, driven by an INVx5 inside the write
master over the wire to its pin, then the builder's upper clock nets at the
leaf buffers (``clkbuf_leaf_12_clk_core/A``, 109.3 ps). The fanout item that
``clean_1`` failed passes.

Clocks failed only on its pending row, under which nothing failed (the
register clock pins over 40 ps at TT of ``clean_1`` are gone), and the row is
removed. Those pins passed with the tree step's register moves, 7 of which
broke the function (below); with the fixed step the result may differ.

Equivalence failed: 7 of 18,369 registers' next states differ from the
synthesized netlist (``u_strip_builder.ent_slot1[25]``, ``[30]``, ``[34]``,
``[38]``, ``[42]``, ``u_block_assembler.box_q[805]``, ``[3068]``). The
comparison with the RTL failed on the same 7 and on 70 registers it could
not match (662 undecided); it had passed on ``clean_1``. The gate-level bench
passed all 10 tests on the synthesized netlist and failed all 10 on the final
netlist from every start state (blocks that decode to records not transferred,
strip steps that repeat an edge vertex), and power and IR drop stopped
because their workload fails on the final netlist.

Cause. A script here computed, for every register, the root of its clock
pin (the clock gate or port that its buffers lead back to) in the placed
and the final databases of ``clean_4``: exactly those 7 registers differ. The
tree step moves a register whose leaf buffer stands more than 30 um away to
the nearest leaf buffer within 20 um with room (commit ab729bd, for the 14
clock pins over 40 ps of ``clean_1``), and did not look at which gate drove
that leaf: 5 ``ent_slot1`` registers went from their entry's clock gate to
the ungated tree, and 2 box-store registers to the gate of another row. Of
its 12 moves, 5 stayed under their own gate. Commit 1de2a8a restricts the
move to leaves of the same root. Run ``ctsfix_1`` ran the fixed tree step on
``clean_4``'s placed database: 12 registers moved, no register's root
changed, and ``signoff run --only equiv`` on that tree database against
``clean_4``'s synthesized netlist passed 6 of 6 items (91 s). The gate-level
bench and power were not rerun, since that needs a routed final netlist.

Clock root guard (run ``guard_1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage now records the clock root of every register once the tree is
built, and stops with an error if any register has another root after the
register move or at the end of the stage (``check_register_roots`` in
``flow/cts.tcl``). Both runs on ``clean_4``'s placed database, 3 threads:

- the flow as committed: "18381 registers keep their clock gate or clock"
  after the register move and after the tree stage; the stage ended normally;
- a scratch copy with the root test taken out of the move (the bad input):
  the stage stopped after the move with "7 registers changed clock gate or
  clock", naming ``box_q[3068]``, ``box_q[805]`` and ``ent_slot1[25]``,
  ``[30]``, ``[34]``, the registers that sign-off's equivalence named.

Fixed tree step to global route (run ``fixgrt_1``, not ended)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make global_route NUM_THREADS=8`` of commit 3aceba0 in a fresh clone, its
build folder holding ``clean_4``'s synthesis, floorplan and placement under
matching stamps, so that it began at the tree stage. The tree stage kept all
18,381 clock roots and ended at setup +0.8 ps, hold -106.7 ps at SS (``clean_4``:
+0.8 and -107.4); setup repair ended at +0.5 ps. At global route before repair:
setup -78.5 ps, TNS -2,078.1 ps (``clean_4``: -42.2 and -1,021.4); after the
fast-corner hold session, hold +7.8 ps at FF. The slow-corner repair was still
running when the runs were stopped, so no further figure came from it.

Project checks of ``clean_4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran them after sign-off, and the same scripts on the same
inputs ran beside its sign-off run as soon as the views existed; both gave
the results below. ``make signoff`` ended at 21:36 with exit status 2 (sign-off
and the clock report failed), 5 h 2 min after it started:

- floorplan checks on the placed and final databases: 0 failed; chains
  2,294 to 2,297 flops; signal wiring on M1 to M7 only;
- SLVT share 6.6% of 127,364 instances (limit 25%);
- scan shift of the final netlist: PASS, 8 chains, 18,365 flops on chains;
- four-state reset of the final netlist: PASS;
- clock report (``runs/clock_report_clean_4.rpt``): FAIL. Skew over both
  clocks 64.7 ps at SS and 61.1 ps at FF (target 80); insertion 562.5 ps at SS
  against 420 (clk_core 502.2 to 562.5 ps, clk_reg 497.8 to 514.2 ps); 120
  clock tree pins over 40 ps at SS (worst 109.3 ps) and 37 at FF (111.0 ps),
  all at the builder's leaf buffers' inputs; 72.7% of 12,341.8 um non-leaf
  clock wire on M6 and M7 against 90%; worst derated slack as in sign-off
  (-1.2 ps at SS in the flow's own extraction, which sign-off's extraction
  reads as +4.1 ps).

The layout picture ``runs/duxbury_pbc_layout.png`` is of ``clean_4``'s GDS.

Synthesis that does not repeat
------------------------------

``clean_1`` to ``clean_3`` each had a netlist of its own from the same RTL:
the same cell counts, different cell names (40,569 lines of difference
between ``clean_2`` and ``clean_3``), so every placement after it differed.
Run ``synth_det_1`` ran eleven syntheses of the same RTL on this machine:

=============================================================  =====  ========================
setting and place                                              runs   netlists
=============================================================  =====  ========================
``YOSYS_MAX_THREADS=1``, two build folders of one checkout     2      2 (40,994 lines apart)
the same and ``read_slang -j 1``, started together             2      1 (A)
the same under ``setarch -R`` (no ASLR), started together      2      1 (B, not A)
the same settings, ``make synth`` in two new clones            2      2 more
a second and a third run (under ``setarch -R``) in one of      2      1, not that clone's
those clones                                                          first
a copy of that clone under ``setarch -R``                      1      1 more
=============================================================  =====  ========================

Commit 2effd1c set the first two settings on the strength of the second row
and is undone, since the later rows show that they do not make synthesis
repeat. The logs of the clones differ, apart from times, only in the merged
Liberty cache that ABC reads from ``/tmp`` (a name hashed from the library
paths, created by the first run of a path and read by later ones): a clone's
first run made one netlist and its later runs another. How that changes the
mapping was not traced. Synthesis of one commit therefore still differs from
clone to clone, a weakness listed in the README.
