Closure pass 7
==============

This pass lays out the present RTL, commit 58d113d (the block assembler's
vertex ring and the block writer's early first token). Run ``ring_1`` is
``make global_route`` and then ``make route`` of commit 2433aba from an
empty build folder, at 8 threads, with the default fishbone clock tree.
Commit 7960067 rewrote two selects of the block writer afterwards, so that
Icarus elaborates them; synthesis of 7960067 gives ``ring_1``'s netlist
byte for byte (``cmp`` of the two ``1_synth.v``), so the run stands for it.

Synthesis and placement
-----------------------

=====================================  ==========================================
step                                   result
=====================================  ==========================================
synthesis                              104,879 cells, 19,758 flops (103,593 at
                                       d889852)
global placement, target density       0.66 (regions at 0.63)
placement (legal, after repair)        setup -6.2 ps at SS
clock tree stage                       setup +0.1 ps at SS, hold -72.7 ps
                                       before its hold step
setup repair before routing            -12.2 -> +0.7 ps
first global route                     0 gcells over, setup -46.3 ps at SS
                                       (``clean_12``: 107 over, -17.0 ps)
repair on the global routes            -31.0 ps at SS (``clean_12``: -39.1 ps),
                                       hold +10.2 ps at FF after the last step
standard cells after that repair       127,959 (2,898 taps, 14 memories)
=====================================  ==========================================

The worst paths after the repair end at the block writer's first token
lanes (``first_lane[0][351]``, -31.0 ps, and ``tok_word``, -30.5 ps), at
the enables of four clock gate clones of ``clk_core`` (-25.6 to -3.9 ps),
which the tree places ahead of their registers, and at the block
assembler's pending vertex data (``pend_data[0]``, -18.1 ps), the input of
the ring's write queue. The repair left 272.9 ps of total negative slack.

Detailed routing
----------------

The global route had no overflow, yet the detailed route started far above
``clean_12``'s (82,796 violations after the first pass against 65,674) and
fell slowly: 2,716 after the ninth pass, where ``clean_12`` stood at 258.
``scripts/drc_map.py`` on the report of that pass puts 1,627 of them in the
10 um square x 120 to 130 um, y 50 to 60 um, the block assembler's region
below its vertex memories' pins, and 804 in x 10 to 20 um, y 70 to 80 um, at
the top of the intake region. A count of the cells on the routed database
(``5_1_global_route.odb``) gives 74.7 um2 of cells in the first square
(151 ``AO21x2`` and 112 ``AND2x2``, the write queue's selects into the
vertex memories' write data) and 89.8 um2 in the second (313 ``BUFx2``
from the repairs and 86 intake flops), against 60.4 um2 in a quiet square
of the vertex window and coder. Both are pin-access shorts and end-of-line
rules on M2 to M5 around dense cells, not a shortage of tracks.

The clock tree at the global route
----------------------------------

``scripts/clock_report.py`` on ``ring_1``'s global-route database (wires
estimated from the guides, no extracted parasitics) gives ``clk_core`` an
insertion of 438.7 ps at SS against 420, a skew of 53.5 ps over both
clocks, 52 tree pins over 40 ps at SS (worst 109.7 ps at
``clkbuf_fb_clk_core_express_3/A``, the far end of the east branch line, as
in ``eco_14``) and 88.3% of the non-leaf clock wire on M6 and M7.

Run ``ring_1c`` took the same global placement (its synthesis,
floorplan and placed database copied from ``ring_1``'s build folder, whose
signatures match) through ``make global_route`` at 4 threads with one
change, the taps of the fishbone on the express pieces that end on a
repeater (``flow/clock_tree.tcl`` on a branch not merged). It improved the
tree: insertion 421.2 ps, skew 42.9 ps, 34 pins over 40 ps with the worst
at 81.0 ps (``clkbuf_fb_clk_reg_express_1/A``), and 90.5% on M6 and M7. Its
setup after the repair on the global routes was -126.3 ps in the stage's
report and -73.6 ps in ``make report`` (``ring_1``: -31.0 and +6.2 ps). The
worst path starts at the block assembler's ``ring_done``, compares it with
the ring's read pointer (``vertex_read_hold``, a combinational output to
the block writer), crosses to the block writer's read issue and comes back
to the address of a vertex memory: about 680 ps of the 1,185 ps of data
path are wire repeaters between the two regions, and the memory's clock
arrives 75 ps before the launching flop's. The taps bring the memories'
clock earlier still, so the branch is not merged; the round trip of
``vertex_read_hold`` is the path to mend before either tree closes. Run
``ring_1c`` was not routed in detail.

Where the run stopped
---------------------

The detailed route's counts after each pass were 82,796, 21,506, 17,902,
4,834, 3,554, 2,973, 2,820, 2,769, 2,716, 2,421, 1,637, 1,294, 1,044, 542,
478, 423, 404, 1,716, 583 and 484. Its passes took 5 to 30 minutes, the
later ones the longest. On the last report, 461 of the 484 violations lie
in the square x 120 to 130 um, y 50 to 60 um, under the block assembler's
vertex memory pins; the intake's square had 11 left. The run was stopped
at 00:21, before it wrote a routed database, to land the project; the
global-route database and every stage before it are kept. No ECO, views or
sign-off was run on the present RTL.

The next run needs room for the ring's write selects under the vertex
memories (a lower placement density there, or the selects moved from the
pins' square), and a shorter ``vertex_read_hold`` round trip, before the
detailed route.
