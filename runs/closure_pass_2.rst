Closure pass 2
==============

This pass looked for the cause of ``route_1``'s slow detailed routing (run
records, *Closure pass*), started a clean run (``clean_8``) and stopped it at
global route, and changed the clock tree where the two causes found lie. No
run reached sign-off, so no figure below is signed off.

The trials ran the flow's stage scripts in build folders of their own, at 4
threads for the tree and global-route stages and 12 for detailed routing.
Each stage is the flow's, from the commit named in the run's note in
``runs.csv``. The overflow counts are the global router's own (GRT-0096,
total over all gcells); the gcell positions of the overflow come from the
route guides against the router's capacities, as the congestion picture's
script counts them.

Runs
----

============  ====================================================================
run           what it was
============  ====================================================================
drc_1         ``skel_1``'s global-route database routed in detail at 12 threads
              for six passes, with a DRC report after each (the counts equal
              ``route_1``'s at 8 threads)
hold_1        the paths between the clocks on ``skel_1``'s tree-stage database,
              at SS and FF with placement parasitics
clean_8       ``make signoff NUM_THREADS=12`` in a fresh clone of 79d661c, empty
              build folder, from 16:42; stopped at 18:08 in the last hold stage
              of global route, for the global route's overflow
mirror_1      ``skel_1``'s placement, ``clk_reg``'s root line run out along the
              express line and back, its root balanced at the paths between the
              clocks
mirror_2      mirror_1's tree on ``clean_8``'s placement
trunk_1       mirror_2 with the cells of the trunk's segment nets fixed on the three
              trunk rows before the legalization (stopped at global route)
spread_1      mirror_2 with those cells fixed on the rows within 4 um that are clear
              of the M6 straps (the flow of commit 1f673dd)
spread_2      spread_1 without the wide rule on ``clk_reg``'s line (stopped at
              global route)
route_2       spread_1 routed in detail at 12 threads
cols7_1       spread_1 with two more columns on a rib side of more than 25 runs
              (the flow of commit 75d610e)
============  ====================================================================

Detailed routing of skel_1
--------------------------

Violations after passes 0 to 5: 76,841, 19,742, 16,479, 4,854, 3,478 and
2,952 (``clean_6``: 66,482, 12,912, 10,293, 507, 28, 5). After pass 1,
7,158 lay within 20 um of the west edge; after pass 3, 4,266 of 4,854;
after pass 5, 2,948 of 2,952, in four 10 um squares at the south-west and
north-west corners (``runs/drc_1_map.txt``, from ``scripts/drc_map.py``).
Everywhere else the route had converged. The violations there are
end-of-line keep-out, shorts and spacing on M2 to M4.

The west 20 um of the core held 2,886 of the design's 6,261 hold buffers at
the end of global route (``skel_1``), and 10 um squares there stood at 91%
of their area in cells, about 220 of them hold buffers. The same squares in
``clean_6`` held as many (2,864 in the west 20 um) and converged, so the
strip was at the edge of what the router clears, not over it, in both.

Hold padding at the register port
---------------------------------

By the chains' sources, about 1,570 of the west strip's hold buffers sit on
paths from the register port's registers (``u_regs``, clocked by
``clk_reg``) and their logic to the frame controller's configuration
registers (``clk_core``). Run ``hold_1`` measured those 208 paths on
``skel_1``'s tree: ``clk_core``'s capture clock arrived 51.9 ps later than
``clk_reg``'s launch clock at SS (23.5 to 66.0 ps) and 71.7 ps later at FF
(37.7 to 81.0 ps), and 191 and 207 of them failed hold before the repair.
The 33 paths the other way had the same difference with the other sign.

``clk_reg``'s 107 registers stand in the register port at the west edge,
where ``clk_core``'s registers are among its latest, since their clock goes
east along the express line to the core's middle and back. The tree stage
had balanced the two trees' mean insertion over all registers at SS, with a
chain of seven ``BUFx4`` at ``clk_reg``'s root. The chain is cell-bound and
about 2.2 times faster at FF than at SS (13.3 against 29 ps a stage); the
express line is wire-bound and about 1.4 times faster. A worst path at FF
(``u_regs.reg_block_base[3]`` to ``u_frame_ctrl.cfg_block_base[3]``):
launch clock 184.2 ps, capture clock 291.7 ps, 18 ps of uncertainty between
the clocks, slack -74.1 ps.

With ``clk_reg``'s line run out along the express line (a ``BUFx24`` beside
each of its repeaters and its west branch driver) and back to its own
segments, and its root balanced at those 208 paths (one ``BUFx4`` added),
run ``mirror_1`` measured 4.0 ps at SS (-24.5 to 18.1) and 8.6 ps at FF
(-25.3 to 17.9) on the same placement.

========================================  ==========  ==========  ==========  ==========
figure                                    skel_1      mirror_1    clean_8     mirror_2
========================================  ==========  ==========  ==========  ==========
clock delay capture minus launch, SS, ps  51.9        4.0         n/a         n/a
same at FF, ps                            71.7        8.6         n/a         n/a
hold buffers, tree stage                  4,139       3,005       4,051       2,921
hold buffers, global-route stage          2,093       2,094       2,108 (1)   2,062
hold buffers in the west 20 um, end       2,886       1,948       2,821 (1)   1,898
setup at SS after the GR repair, ps       -38.2       -58.5       -48.9       -31.2
global-route overflow, M6 / M7            0 / 0       146 / 78    183 / 59    169 / 77
========================================  ==========  ==========  ==========  ==========

(1) ``clean_8`` was stopped in the second of the global-route hold rounds;
its figures are those after the repair at SS, before that round. Its west
20 um held 2,860 hold buffers after the tree stage; with the line (run
``trunk_1``, same placement) 1,715.

Rib drivers under the strap
---------------------------

``clean_8``'s global route ended its extra rounds with 245 gcells over and
the wide rule dropped from the express line's first piece (GRT-0273). 176
of its M6 gcells over lay in the gcell row at y = 39.3 um, under the M6
strap pair at 39.25 to 39.92 um, where the router has no M6 track left.
The demand there came from the trunk segment nets, which route on M6 and M7
alone: 79 rib drivers had been legalized into the two rows under the strap
(y = 39.42 and 39.69 um), and only 55 of the 274 stood on the two rows the
tree had put them on; the others were spread from 36.45 to 43.47 um by the
legalizer around the cells already there. ``skel_1``'s placement had the
same spread and happened to route clear; with the line of ``mirror_1`` on it,
77 of its M6 gcells over were in that row as well.

Fixing those cells on the three trunk rows (run ``trunk_1``) put every
driver's input into one gcell row, where up to 11 segment nets overlapped
against 6 tracks: 324 M6 and 137 M7 gcells over. Fixing each at the nearest
free place on the rows within 4 um clear of the straps, counting distance
along and across rows alike (run ``spread_1``, 1.0 um from the tree's place
on the mean, 2.5 um at most), left 30 M6 gcells over against 183, and 97 on
M7. Those lie in three columns: x = 45.0 um over 40 um of height, the gcell
of a VSS strap onto which a run of rib 2 spilled, and x = 271.9 and 302.7
to 304.4 um, near the trunk in the block writer's busy ribs, whose sides
have up to 29 runs, so that each of the five columns carries six near the
trunk. With two more columns on such a side, away from the rib's nearest
strap (run ``cols7_1``), the block writer's columns went from 23 gcells over
to 1; M7 ended at 74 gcells over and M6 at 47, the M6 excess now in memory
read nets at y = 0 and 50 um, and the two spills onto a strap's gcell stay.
Its setup after the global-route repair was -0.6 ps (``spread_1``: -37.4 ps);
it was not routed in detail.

Without the wide rule on ``clk_reg``'s line (run ``spread_2``) the same
placement ended with 213 gcells over and was stopped.

Input hold at the north-west corner
-----------------------------------

With the register port's padding reduced, the west strip of ``spread_1``
still held 1,974 hold buffers at the end of global route, and the 20 by
9 um corner at the north-west (x < 20 um, y = 76 to 85 um) stood at 89% of
its area in cells, 489 of them hold buffers. By the chains' sources about
1,100 of the strip's buffers pad the north inputs (``vtx_record``,
``tri_bbox``) and the input buffers at their pins on the way to the
intake's registers. The port budgets count from the mean clock arrival at
the registers (``at_mean_arrival``), and the intake's registers stand at the
west end of the west branch, among the latest. On ``spread_1``'s tree
stage at FF (placement parasitics, before the repair), ``vtx_record[5]`` to
``u_intake.vin_record[5]``: the input delay counts from 234.0 ps, the
capture clock arrives at 297.1 ps with the capture clock's aging (a leaf
with 34.9 ps of delay behind two delay buffers), and the path fails hold
by 59.1 ps with its 16.7 ps of data path. Nothing was changed for it in
this pass.

Detailed routing of spread_1
----------------------------

``spread_1``'s global-route database (30 M6 and 97 M7 gcells over) was
routed in detail at 12 threads from 19:24 (run ``route_2``, the flow's
``detail_route.tcl`` with a DRC report after each pass). Violations after
passes 0 to 17: 68,786, 15,455, 11,374, 1,715, 1,051, 693, 493, 433, 381,
105, 91, 67, 67, 12, 12, 12, 4, 4 (``route_1``: 76,841, 19,742, 16,479,
4,854, 3,478, 2,952 after passes 0 to 5; ``clean_6``: 66,482, 12,912,
10,293, 507, 28, 5). After pass 3, 1,105 of the 1,715 lay within 20 um of
the west edge, 642 of them in the north-west corner; after pass 5, 630 of
693 there and 63 beside the memories at x = 120 to 140 um. From pass 18 to
38, three violations stayed in the north-west corner (x = 12.1 to 12.5 um,
y = 79.6 to 81.2 um): two against the supply's via stacks and one short
between an intake net and a buffer's net; passes 39 to 41 left one, and pass
42 none. The route ended with 0 violations after 43 passes, 1 h 35 min of
routing after 8 min of pin access, 17.4 GB, 980,177 um of wire (M5
74,404 um, M6 111,409 um, M7 14,180 um). ``clean_6`` had needed nine passes
and 1 h 38 min in all. So the register port's padding was what held
``route_1`` back, and what remains slow is the north-west corner, where the
north inputs' hold padding stands.

Routed figures of route_2
-------------------------

On ``route_2``'s routed database, with its one routed extraction for both
corners, before any ECO (``runs/clock_summary_route_2.txt``): 85.2% of the
9,229 um of non-leaf clock wire on M6 and M7 (``clean_6``: 67.3%; the route
guides of ``spread_1`` had read 90.3%), latest register 409.5 ps at SS
(``clean_6``: 428.8), skew 56.7 ps at SS and 52.1 ps at FF, and 102 tree
pins over 40 ps at SS (``clean_6``: 626), the worst 77.9 ps at SS and
78.3 ps at FF, all on the east branch line's first piece and the delay
chain heads it carries (53.7 ps on the global routes): one ``BUFx24`` at the
middle drives 90.5 um of M6 with the wide rule and 12 loads, the next
repeater, the segment drivers and the delay chain heads of the segments
near the middle. The growth from the global routes to the routed wire on
that net (24 ps) is larger than the wire model of the tree stage and the
global route expected; it was not analysed further. Setup at SS -91.4 ps
(``clean_6``: -82.6 ps), hold at SS +27.8 ps.

The routed ECO's threshold swaps (``flow/eco.tcl``, ``flow/eco_hold.tcl``;
``runs/eco_route_2.txt``) took setup at SS to +5.3 ps with 471 cells and the
data pins over 80 ps from 100 to 2 with 45 drivers, and left hold at FF at
-6.0 ps after reverting 4 swaps: the north inputs to the intake
(``vtx_slot[4]`` to ``u_intake.vin_slot[4]``, input delay from 199.5 ps,
capture clock at 269.3 ps, four hold buffers and the input buffer on the
way). The routed ECO with new cells, fill, the views and sign-off were not
run on this layout.
