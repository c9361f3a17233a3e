Closure pass 8
==============

This pass acts on the two causes that *Closure pass 7* found in run
``ring_1``: the detailed-route violations packed under the block
assembler's vertex memory pins, and the worst path at the global route,
which ran from the ring pointers through ``vertex_read_hold`` to the block
writer and back to a vertex memory's address.

Changes
-------

=========  ===================================================================
commit     change
=========  ===================================================================
d7be687    RTL: ``vertex_read_hold`` is a register (``ring_empty_q``) taken
           from the ring pointers' next values, so that it equals
           ``ring_done == ring_read`` in every cycle and the block writer's
           read issue starts from a flop. ``back_idle`` asserts the equality
           (k-induction, 3 s); the check fails in its base case with the
           flag reset to 0 and is undecided (no proof) with the flag taken
           from the present pointers, one cycle late. The system bench
           (16 of 16) gives the same figures as before, the four-state reset
           simulation passes, ``assembler_hold`` is proved again (2 s), and
           sign-off's mutants draw the same survivors (0, 101, 102, 105; 29
           of 30 and 17 of 20 caught). Synthesis: 104,765 cells and 19,759
           flops (58d113d: 104,879 and 19,758).
d7be687    Floorplan: the ring's write queue (``pend_data``, the cells that
           drive the assembler's vertex memories' inputs and the logic whose
           every load is one of them, 273.2 um2) is a region of its own under
           those memories, where ``ring_1``'s rows held 10% of their area.
acc431c    Global placement without the floorplan's scan enable tree, which
           has no locations and which the chain stitching builds again.
8b2dfc2    The assembler's region is sized with the queue's area, so that
           its east edge stays under the window memories' pin channel.
=========  ===================================================================

Run ``ring_3`` (commit d7be687, then acc431c)
---------------------------------------------

``make global_route`` at 8 threads from a build folder holding only the
kit's Liberty. Its first global placement diverged (GPL-0305): the
floorplan's 1,041 scan enable buffers, which join no region, had only the
gaps between regions once the queue's region took the rows under the
memories, and the placer's overflow for them stalled at 0.17. Commit
acc431c takes them out of the global placement; the placement then
converged in 442 iterations.

In ``ring_3``'s floorplan the assembler region had lost the queue's area
and ended at x 122.8 um, 5.4 um west of ``ring_1``'s edge, below the window
memory ``u_vertex_window.g_bank[1].u_hi`` (x 106.6 to 123.3 um).

=====================================  ==========================================
step                                   result
=====================================  ==========================================
placement (legal, after repair)        setup -8.1 ps at SS
clock tree stage                       setup -0.5 ps, hold -83.4 ps before its
                                       hold step
setup repair before routing            +1.4 ps
first global route                     2,347 gcell overflows after four series
                                       of 20 rounds, in each of which the global
                                       route dropped the wide rule from one
                                       express clock net (GRT-0273); setup
                                       -193.7 ps at SS
=====================================  ==========================================

Every overflow of the congestion report lies between x 114 and 126 um
(1,187 of them at x 120 to 122 um), over the whole height of the core,
1,594 of 1,734 on horizontal layers. Counting the nets whose pins lie on
both sides of a vertical line on the database before the global route,
2,619 cross x 123 um in ``ring_3`` and 2,545 crossed x 128 um in
``ring_1``, whose global route had no overflow. The crossing is about the
same; the place is not. At x 128 um the window memories' pin channel (x
123.3 to 129.8 um, no macro) leaves M2 to M4 free above the row of units,
and at x 122 um the memory covers them. Commit 8b2dfc2 sizes the assembler's
region with the queue's area, which puts its edge back at x 128.1 um and
leaves the assembler's own cells at 54% of the region. The run was stopped
in its hold step after the first global route.

Run ``ring_3c`` took ``ring_3``'s synthesis, floorplan and global placement
through ``make global_route`` at 4 threads with the fishbone taps of the
``clock`` branch (see *Closure pass 7*). Its legal placement was
``ring_3``'s to the picosecond (-8.1 ps), and its first global route kept
2,710 overflows in the same columns; it was stopped with ``ring_3``.

Run ``ring_4`` (commit 8b2dfc2)
-------------------------------

``make global_route`` at 12 threads and then ``make route`` at 14 threads
of commit 8b2dfc2, in a build folder that held ``ring_3``'s synthesis
(the same RTL and synthesis script) and the kit's Liberty. The floorplan
put the regions at 63% (the assembler's own cells at 54%), the assembler's
east edge at x 128.1 um and the write queue's region at x 129.9 to 228.4
um, y 41.3 to 61.0 um. ``runs/duxbury_pbc_placement.png`` is its legal
placement (``make picture``), cells coloured by region, the queue's in
light red under the assembler's memories.

=====================================  ==========================================
step                                   result
=====================================  ==========================================
synthesis                              104,765 cells, 19,759 flops
placement (legal, after repair)        setup -1.5 ps at SS
clock tree stage                       setup +0.2 ps, hold -86.2 ps before its
                                       hold step
setup repair before routing            +2.6 ps
first global route                     70 overflows in 58 gcells after two
                                       series of 20 rounds (the wide rule
                                       dropped from
                                       ``clknet_fb_clk_core_express_branch_west``,
                                       GRT-0273), all at x 120 to 130 um, the
                                       boundary of the assembler and the block
                                       writer; setup -82.1 ps at SS
repair on the global routes            -39.6 ps at SS in the stage's report,
                                       no violating endpoint in ``make report``
                                       on the same database; hold +10.1 ps at
                                       FF after the last step
standard cells after that repair       128,800 (2,898 taps, 14 memories)
=====================================  ==========================================

``scripts/clock_report.py`` on the global-route database (wires from the
guides, no extracted parasitics) gives ``clk_core`` an insertion of 452.4
ps at SS against 420 (at ``u_tile_writer.g_bank[2].u_tail``'s clock pin),
53 tree pins over 40 ps at SS (worst 125.5 ps) and 38 at FF (``ring_1``:
438.7 ps, 52 pins). These are the clock report's open items, judged again
on the routed and extracted layout.

Detailed routing
----------------

The violation counts after each pass were 81,945, 19,279, 15,084, 2,277,
1,221, 979, 764, 710, 658, 530, 310, 157, 99, 81, 76, 76, 27, 27, 23, 13,
13, nine passes at 5, three at 3, four at 2, four at 1 and 0 after the 42nd
pass: the detailed route ended clean in 1 h 38 min at 14 threads (``ring_1``
stood at 484 after 20 passes and was stopped; ``clean_12`` ended clean after
15 passes). It has 1,017,391 um of wire and 1,570,748 vias, and its routed
database is saved (``5_route.odb``). ``scripts/drc_map.py`` on the report
after the 9th pass puts 562 of 658 in x 10 to 20 um, y 70 to 90 um, the top
of the intake region, and 95 in x 120 to 130 um, y 50 to 60 um, the
assembler's corner (``ring_1`` after its 9th pass: 2,716, of them 1,627 in
that corner). The square x 10 to 20, y 70 to 80 um holds 89.9 um2 of cells
in 100 um2 on the global-route database, 350 of them ``BUFx2`` cells that
the repairs added, beside the intake's flops and logic; the intake's input
pins lie on the core's north edge above it. The last violations to go lay
there, metal spacing on M3 and shorts on M2 and M3 against the supply rails
and between intake nets, and took 20 passes. Excerpts of the logs are in
``runs/route_ring_4.txt``.

ECO, stopped
------------

``make eco`` (14 threads) began on the routed database at 05:36. The
extraction of the routed layout gave setup -89.9 ps and hold -17.8 ps at
SS (stage report ``5_2_eco_before``). Three rounds of threshold swaps (912,
6 and 3 cells) ended at +5.4 ps at SS with hold +1.6 ps there, the slew
rounds swapped 155 drivers (392 pins over their limit, then 56), and the
hold step at FF kept 235 nets of paths with less than 30 ps of setup slack
untouched and added 1,044 delay buffers on the routed wires, worst hold
+8.0 ps at FF. The ECO's new route of the whole block had begun its repair
of the new global routes when the run was stopped at 06:01, to land the
project: no ECO database, no final layout, views or sign-off of the present
RTL exist. The routed database ``5_route.odb`` is kept in the build folder
for the next run of the ECO.
