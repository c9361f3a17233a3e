Closure pass 9
==============

This pass adds one RTL change, to the intake, and lays it out together
with the vertex ring of 58d113d and d7be687, whose layout had not reached
sign-off. The build folder of ``ring_4`` was not available, so each run
starts from an empty build folder. Run ``ring_5`` reached the first pass of
its detailed route and was stopped with its build folder lost; run
``ring_6`` repeats it from an empty build folder with the same inputs and
thread counts.

Changes
-------

=========  ===================================================================
commit     change
=========  ===================================================================
b6c0950    RTL: a triangle waits at the intake only for the vertex writes
           transferred before it to the slots that it names (``tq_wait``, a
           mark for each vertex ahead of it in the vertex skid), and the
           builder's early emission (``strip_hold``) follows the same wait.
           Before, every triangle transferred after a held write waited
           for it.
fc5b413    Bench: ``+test=strip`` adds two frames of 2,000 strip triangles
           whose vertex stream runs a window ahead (each slot written again
           in the cycle after the last triangle that reads its old record),
           without and with seven pauses of the triangle stream, and prints
           ``strip_reuse_stall_cycles``.
3e7666a    The order proof of the intake (``intake_order``), the interface
           manual's section Slot reuse, the integration notes' culler port,
           the specification's freeze row and the design review's row C23.
=========  ===================================================================

Function
--------

The bench's new frames, on the RTL before b6c0950 and after it, count the
cycles of ``tri_ready`` low with a triangle offered (and of ``vtx_ready``
low with a vertex offered):

======================  ==================  ==================
intake                  no pause            seven pauses
======================  ==================  ==================
d7be687                 60 (79)             408 (658)
b6c0950                 0 (17)              0 (236)
======================  ==================  ==================

On d7be687 the 60 cycles fall in the first 131 triangles, and 58 more
follow each pause. With b6c0950 no triangle waits, the first one included,
since the triangle skid is empty at RUN and absorbs its restart. Sign-off's
function checks on fc5b413 (``--only lock,design,bench,coverage,mutants``):
16 of 16 bench items, every figure as before except
``strip_conflict_extra_cycles``, which falls from 1.1354 to 0.9896 because
the conflict run's held writes no longer stop other triangles; coverage
99.7% of lines and 99.0% of branches; mutants 29 of 30 and 17 of 20 caught,
with the survivors 0, 101, 102 and 105 as before.

``intake_order`` (``make proofs``) checks the intake against reference
queues written from its ports alone: both streams leave in transfer order,
no triangle leaves while a write transferred before it to one of its slots
is still in the intake, and no write leaves while a triangle transferred
before it that names its slot is still in the intake. It fails in frame 5 with the wait marks ignored
(``strip_valid = tq_valid[0]``) and in frame 4 with the intake's own match
left out of the vertex conflict. abc pdr proved it in 23 minutes in its first run and
in 47 minutes in a second, beside ``ring_6``'s placement. In that second ``make
proofs`` run, on 3e7666a, the checks of the earlier passes gave the same
results as before: ``dump_lock`` fails (the listed miss), ``dump_beats``
proves in 10 minutes and the other six prove in under a minute each.

``.ci/run`` passed from a fresh clone of 3e7666a with no HOME at 4 threads
in 9 min 22 s, with the machine also running ``ring_5``'s placement.

Run ``ring_5`` (commit b6c0950)
-------------------------------

``make global_route`` at 12 threads and ``make route`` at 14 from an empty
build folder. The figures are the stage logs' (setup at SS, hold at FF).

=====================================  ==========================================
step                                   result
=====================================  ==========================================
synthesis                              105,079 cells
placement, legal                       setup -15.4 ps
placement, after repair                -1.7 ps
clock tree stage                       setup +2.1 ps, hold -78.2 ps before its
                                       hold step (4,110 hold buffers)
shift mode hold                        28 buffers
setup repair before routing            +3.3 ps
global route, after 20 extra rounds    layer table total overflow 727 (M7
                                       591); congestion report 60 gcells over
                                       by 91 tracks, all horizontal, at x
                                       123.1 to 128.3 um
global route stage, after repair       setup -112.6 ps at SS on the global
                                       routes' parasitics (tns -3,738 ps, 102
                                       endpoints), hold +10.2 ps at FF;
                                       129,740 standard cells after the stage
detailed route, first pass             91,623 violations (``ring_4``: 81,945)
=====================================  ==========================================

The worst path at the global route runs from the frame control's
``cfg_chunk_base`` register, which holds its value from START to the end of
the frame, across the block through 14 wire repeaters to the tile list
writer's ``oq_addr``; it is launched on a leaf at 374.7 ps and captured at
298.0 ps, so 77 ps of the miss are clock skew between the two ends of the
trunk. The next group (-77.9 ps) ends on clock gate enables
(``clkgate_fb_clk_core_clone_98x`` and the assembler's box buffer gates)
from ``u_block_assembler.in_vtx_count``; 65 of the 102 endpoints are clock
gate enables. Note that ``make report`` times the placement parasitics, so
its "no violating endpoint" for ``ring_4`` was not a figure on the global
routes.

At the top of the intake region (x 10 to 20 um, y 70 to 80 um), which held
``ring_4``'s last detailed-route violations, the clock tree stage placed
364 hold buffers: the north port's capture registers (``u_intake.vin_*``,
``tin_*``) need 10 to 22 ps of hold at FF, because their inputs arrive at
the port budget's minimum of 0 with only the input buffer (about 14 ps)
ahead of them, their leaf arrives about 16 ps after the reference register,
and the hold uncertainty is 8 ps. The cells there grew from 69 um2 after
placement to 96.2 um2 after the tree's hold step. The session ended during
the detailed route and the build folder did not survive it.

Run ``ring_6`` (commit 3e7666a, RTL b6c0950)
--------------------------------------------

``make`` of the stages in turn (``global_route`` at 12 threads, then
``route``, ``eco``, ``finish``, ``views`` and ``signoff`` at 14) from an
empty build folder, 22:29 to the stop. Every figure up to the detailed
route equals ``ring_5``'s: 105,079 cells and 19,774 flops at synthesis,
-15.4 ps legal and -1.7 ps after the placement's repair, 4,110 hold buffers
in the tree stage, -112.6 ps at SS after the global route stage's repair,
and 129,740 standard cells besides the 2,898 taps and 14 memories after it.
The placement's repair took 45 minutes, the global route stage 38.

The detailed route (``runs/route_ring_6.txt``) ended with no violation
after 44 passes in 2 h 55 min. The first four passes took 90 minutes
(91,623 to 2,797 violations). From pass 22 one to nine violations were
left, all at the top of the intake region, the last a short on M2 at x
12.1 um, y 80.0 um between two of the intake's cells, which pass 44
cleared. Pass 9's 87 violations lay at that spot (50) and at the block
assembler and block writer boundary (x 120 to 140 um, y 40 to 60 um, 33).

ECO, stopped
------------

=====================================  ==========================================
step                                   result
=====================================  ==========================================
routed database, extracted             setup -124.9 ps at SS (tns -7,881 ps),
                                       worst ``cfg_chunk_base`` to
                                       ``u_tile_writer.oq_addr``
threshold swaps for setup              1,028 cells in four rounds, -7.4 ps
threshold swaps for slew               168 drivers; 58 pins over 76 ps left
hold at FF on the routed wires         190 delay buffers, +8.0 ps; 4 swaps
                                       back to the low threshold
new route's session, at its start      +0.1 ps at SS; 59 pins over the slew
                                       limit on 26 nets; 248 cells new or
                                       resized, 238 that changed only their
                                       threshold keep their wires
new route of the whole block           130,488 wires removed; its global
                                       route took 12 min (layer table total
                                       overflow 733)
slew repair on the new global routes   165 pins over 80 ps before, 7 after;
                                       setup +12.7 ps before, -127.3 ps
                                       after, at SS on the global routes'
                                       parasitics
new detailed route                     started at 04:04, stopped to land
=====================================  ==========================================

The setup figure after the slew repair is an estimate on the global
routes, as was -112.6 ps before the first detailed route, whose extraction
read -124.9 ps; the swaps after the new route are what mends it, and
whether they reach zero was not seen. On the new global routes setup read +12.7 ps
before the slew repair and -127.3 ps after it. The two figures come from
different parasitic reads in ``flow/eco_route_repair.tcl`` (the first from
the SPEF written from the global routes and read back, the second from the
session's own estimate without a SPEF), so the 140 ps may be the reads'
difference rather than the repair's effect; the paths were not read before
the stop.

The ECO's swaps and hold buffers ran in 13 minutes (03:34 to 03:47). Its
new route of the whole block, for 248 changed cells, would take about as
long as the first detailed route, so the whole chain from an empty build
folder (about 2 h to the detailed route, 3 h of detailed route, the ECO
with a second route of the block, then the views and sign-off) takes
longer than the time that was left. No ECO database, final layout, views
or sign-off of b6c0950 exists. The build folder holds ``5_route.odb`` and
the ECO's swapped database; ``make eco`` starts again from ``5_route.odb``
when its inputs are unchanged.

Not checked in this pass: the routed clock tree of b6c0950, the slew and
hold of the final wires, and every sign-off check of the layout.
