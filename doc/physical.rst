Duxbury-PBC physical plan
=========================

``duxbury_pbc`` is one flat ASAP7 block with a row of fourteen SRAM macros
along its north edge and the pipeline laid out beneath them from west to east
in data-flow order. Signals use M1 to M7. M8 and M9 belong to the top's power
grid. The figures below are derived from the specification's planned sizes and
the kit's macro and wire data. Every figure that no run has produced yet is
marked as planned, and the first synthesis and placement runs replace them.

Limits
------

=======================================  =====================================
item                                     limit
=======================================  =====================================
clock period, ``clk_core``               1,250 ps
clock period, ``clk_reg``                2,500 ps
clock period, ``shift``                  10 ns on both clocks
uncertainty, setup                       30 ps ``clk_core``, 60 ps ``clk_reg``
uncertainty, hold                        8 ps
transition                               80 ps on data, 40 ps on clocks
fanout                                   24
clock skew                               80 ps
clock insertion delay                    420 ps
non-leaf clock wire on M6 and M7         at least 90%
SLVT cells                               at most 25% of instances
static IR drop                           2% on each rail
scan chains                              8, balanced within 10%
=======================================  =====================================

Setup and transition are checked at SS, 0.63 V, 100 C with 5% on-chip
variation and 6% late aging on all cells. Hold is checked at FF with 6% late
on the capture clock's cells.

Outline
-------

The outline follows from a starting utilization of 52% and an aspect ratio of
5:1. The standard-cell area is the specification's estimate of 42,000 cells at
synthesis, about 10,300 of them flops.

==================================  =============  ===========================
item                                area (um2)     source
==================================  =============  ===========================
standard cells at synthesis         about 6,300    planned, 10,300 flops at
                                                   0.29 um2 and 31,700 other
                                                   cells at about 0.10 um2
8 x ``fakeram7_128x64``             2,889          16.72 x 21.6 um each
2 x ``fakeram7_256x32``             702            8.36 x 42.0 um each
4 x ``fakeram7_256x34``             1,500          8.93 x 42.0 um each
total placed                        11,392
core at 52%                         21,908         planned
==================================  =============  ===========================

At 5:1 this gives a core of 331 x 66.2 um. Rounded to whole rows of 0.27 um
and sites of 0.054 um, the core is 330.05 x 66.15 um (6,112 sites by 245
rows), about 330 x 66 um. The long edges face the culler and the fabric, which
between them carry 565 of the 700 signal pins.

The synthesized design came out at about twice the specification's estimate
(Duxbury-PBC specification, section Size), so the outline was sized again on
the synthesis of the RTL at its freeze (commit 22f25da). Its cells and macros
take 18,132.9 um2, which at 52% and 5:1 gives a core of 416.664 x 83.700 um
(7,716 sites by 310 rows). With a 1.08 um margin the die is
418.824 x 85.860 um. These are the figures of the layout; the planned figures
in the rest of this section are kept for comparison.

Macro row
---------

All fourteen macros stand in one row with their north sides against the north
edge of the core, in the order of the data flow.

========================  =====  ======================  ==================
group                     count  macro                   x (um, planned)
========================  =====  ======================  ==================
vertex window             4      ``fakeram7_128x64``     19 to 100
assembler vertex buffers  4      ``fakeram7_128x64``     121 to 202
assembler index words     2      ``fakeram7_256x32``     204 to 227
tail pointers             4      ``fakeram7_256x34``     241 to 291
========================  =====  ======================  ==================

Each macro of the kit has all its signal pins on M4 along one short side. In
R0 the clock, chip enable, write enable and address pins lie at the top of that
side and the read data at the bottom. With the macro's top against the north
edge, an R0 or MY macro would have its clock pin 21 um (``128x64``) or 41 um
(``256x32`` and ``256x34``) from the nearest standard cell.

The macros are therefore placed in pairs, R180 on the west and MX on the east,
with their pin sides facing each other across a channel of at least 6 um. Both
orientations bring the clock, enable and address pins to the south end of the
channel, its mouth, next to the standard cells. A 6 um channel holds 166 M3 and
125 M5 tracks for the 276 signal pins of a pair. The channel carries a partial
placement blockage that admits only the read-data registers of its two macros
and one clock buffer for each macro. The read data pins lie deep in the channel
in these orientations, and the registers capture the data there in the cycle
after the read. Each macro's clock buffer stands within 15 um of its clock pin.

The macros block M1 to M4. Signals and the M5, M6 and M7 supply straps pass
over them.

Regions
-------

The standard cells are placed in regions from west to east. Each region's
width comes from its units' synthesized area at one density for all regions:
the floorplan tries 65% first and then lower densities in steps of one point,
and keeps the lowest at which the plan still fits the core, so that the area
that repair, the clock tree and hold buffers add later (a fifth of the cell
area) lands in free rows. The units under the macro row take the height that
the macros above them leave. The box registers of the block assembler, 64
boxes of 32 bits for each of its two buffers, are placed as a region of their
own beside the tile list writer, which reads them for every tile mask, and
share a column with the write master.

The block assembler's vertex ring writes its records through a queue of two
(``pend_data``, 256 registers) and a select in front of each vertex memory's
write data. The queue's registers, the cells that drive the assembler's four
vertex memories' inputs, and the logic whose every load is one of them
(273.2 um2 of cells on the synthesis of commit d7be687) form a region of
their own under those memories, from the block writer's west edge to the
memory group's east end and from the block writer's top to the memories'
halo (x 129.9 to 228.4 um, y 41.3 to 61.0 um in run ``ring_4``), so that
the selects stand below the memories' pins. The assembler's region is sized
with the queue's area too, so that its east edge stays under the window
memories' pin channel (x 128.1 um in ``ring_4``); with the queue's area
taken from it the edge moved 5.4 um west, under a window memory, and the
first global route of run ``ring_3`` kept 2,347 gcells over, all between x
114 and 126 um. In run ``ring_1``, before this
region, they stood in the assembler region's corner nearest the pins, with
75 um2 of cells in the 10 um square x 120 to 130, y 50 to 60 um, where 461
of the 484 violations that its detailed route left lay, while the rows under
the memories held 10% of their area. The floorplan's scan enable tree has no
locations and leaves the global placement; the chain stitching builds it
again by location.

The regions as the floorplan of run ``clean_4`` built them (the frozen RTL's
netlist; lowest fitting density 60%):

=======================================  ================  ===========  =======
region (west to east)                    x, y (um)         cells (um2)  density
=======================================  ================  ===========  =======
registers, frame control, synchronizers  1.1-11.0, full    498          60%
intake                                   11.6-24.4, full   641          60%
strip builder                            24.9-43.1, full   916          60%
reference coder                          43.7-66.4, full   1,137        60%
vertex window                            68.5-81.9, <61    483          60%
block assembler                          83.8-128.0, <61   1,596        60%
block writer                             129.9-260.0, <41  3,098        60%
write master                             261.9-327.3, <29  1,102        61%
assembler box registers                  261.9-327.3, >29  2,185        60%
tile list writer                         329.2-417.6, <41  2,103        60%
=======================================  ================  ===========  =======

The figures are the floorplan log's of that run (y: *full* is the core's
height, *<61* from the south edge of the core to 61 um, *>29* from 29 um to
the north edge; cells: synthesized area after the scan swap; density over the
region's box). The floorplan check
script recomputes the densities from the synthesized areas, and the placement
run's density map shows the result in place.

A register that broadcasts across regions leaves its region after global
placement and stands at the centre of its loads' box. Global placement
leaves the driver of a net of many pins beside its own input, since inside
the box of its loads it feels no pull from them: in run ``clean_5``
``rst_back`` stood at x 10.6 um beside the reset synchronizer while its
inverter drove 208 loads from x 6 to 337 um, and the path from it through
the buffer tree to the tile list writer was the worst at global route
(-120.1 ps at SS after repair, 600 ps of it in the tree). At the centre the
distance is shared between the path into the register and the paths out of
it. A net qualifies with at least 20 loads over more than 150 um, driven by a
register or by an inverter or buffer that a register drives with at most
four loads on its input. On ``clean_4``'s netlist with the pins placed twice
this moves 34 registers: ``rst_back``, ``frame_abort`` and the 32 ``in_box``
bits of the block assembler, whose loads are the box registers in the east
(run ``place_1``).

A register whose every load stands 80 um or more from it moves halfway
towards them, with an inverter or buffer that it alone drives. Such
registers carry status and commands between units at the two ends of the
block, and their unit's region holds them at their own end: in run
``clean_6`` ``frame_clear`` stood at x 8.9 um in the frame control's region
and its only load, in the tile list writer, at x 344 um, and its path to a
tail memory was the worst at global route (-70.7 ps at SS after repair) and
routed (-82.6 ps). Halfway, the wire is shared between the path into the
register and the path out of it. On ``clean_6``'s placement 22 registers
move, and the global-route repair ended at -11.6 ps (run ``far_1``, not yet
routed).

Pins
----

Pins on the long edges use M5, which runs vertically, and pins on the west edge
use M4 and M6, which run horizontally. The pin placer skips the tracks of the
M5 supply straps.

=====  ============================  =====  =======  ============  ===========
edge   group                         pins   layer    pitch (um)    x or y (um)
=====  ============================  =====  =======  ============  ===========
north  ``vtx_*``, ``tri_*``          196    M5       0.384         x 22 to 97
south  ``m_axi_*`` (write channel)    369    M5       placer        under the write master
west   ``clk_core``, ``clk_reg``     2      M6       shielded      y 33, 31
west   resets, scan, register port   133    M4       0.384         y 7 to 59
west   scan pins of chain i          16     M4       placer        band i
east   none                          0
=====  ============================  =====  =======  ============  ===========

The pins are placed twice. At the floorplan no cell is placed yet, so each
group takes its slot: the north pins over the intake to the reference coder,
the W pins in one group under the write master, the address pins in a 12 um
slot west of it and the response pins in one east of it; global placement
draws the cells towards them. After global placement the pins are placed
again against the cells they connect to, within the same edges and bands,
with the whole write channel free under the write master (its x range and
12 um either side) and the W pins still in one group. In run ``clean_4``,
whose pins were placed only once, the address pins' slot left
``m_axi_awlen[2]`` 78 um from its driver inside the master, with 139.6 ps of
transition at SS against the limit of 80. On the same floorplan the second
placement (run ``pins_1``) took the write-channel ports more than 40 um from
their farthest pin from 18 to 3 (worst 88.8 to 48.3 um) and all ports from
171 to 59. The north pins lie over the window macros and reach the intake
registers over them on M5 to M7. The clock
pins sit on the horizontal centre line, where the clock trunk starts, with an
empty track on either side.

In the layout ``clk_core`` is held to within 1 um of the centre line. The
scan pins of chain i are held to the i-th of eight equal bands of the core's
height, counted from the south, because each chain starts at the west end of
the flops of its band. The first flop of a chain is on ``clk_core`` while
``scan_in`` is budgeted against ``clk_reg``, so in functional mode the pin's
wire has only the part of a ``clk_core`` cycle beyond the 1,100 ps budget.
With all scan inputs at the north end of the edge, the first placed layout
missed that path by 69 ps.

Every output port has a ``BUFx4`` of its own at its pin, inserted after
global placement and ahead of the placement repair; the scan outputs keep the
buffer that the chain stitching gave them. Repair had left the ports' own
nets as they were: in run ``clean_4`` ``m_axi_awlen[2]``, driven from 78 um
away, kept 141.0 ps at SS after both slew rounds at global route. With the
buffer at the pin, the wire from the driver is an inner net that repair
buffers like any other, and each output's drive is one known cell. Every
input that switches has a ``BUFx4`` at its pin as well, since sign-off asks
for a buffer at each such port: in run ``clean_6`` ``rst_core_n`` met the
reset bypass gate directly. The clocks are left to the tree, and
``scan_en`` and ``test_mode``, constant in each mode, are left as they are.

Power grid
----------

=====  ==========  ============================  ===========  ============
layer  direction   use                           width (um)   pitch (um)
=====  ==========  ============================  ===========  ============
M1     horizontal  follow-pin rails on each row  0.018        0.54
M2     horizontal  follow-pin rails on each row  0.018        0.54
M5     vertical    straps, also over the macros  0.12         5.4
M6     horizontal  straps                        0.288        5.4
M7     vertical    straps, the supply pins       0.544        10.8
=====  ==========  ============================  ===========  ============

Widths and pitches are planned. Each pitch holds one ``VDD`` and one ``VSS``
strap. Over the macros the M5 straps meet the macros' M4 supply stripes. The M7
straps run the full height of the block and are its supply pins. The top feeds
them from its M8 straps, which the IR analysis assumes at y = 13, 33, 53 and
73 um, a pitch of 20 um. The sign-off configuration feeds each supply net at
every crossing of those heights with its M7 straps.

The static IR analysis uses the workload activity for the standard cells and
fixed powers for the macros, 3 mW for each ``fakeram7_128x64`` and 2 mW for
each ``fakeram7_256x32`` and ``fakeram7_256x34``, 36 mW for all fourteen.

Clock tree
----------

``clk_core`` enters on the west edge at the horizontal centre line. Its tree is
a fishbone. A trunk on M6 runs along the centre line across the core, and ribs
on M7 cross it and run north and south to the core's edges. The trunk and ribs
use a non-default rule of double width and double spacing. The leaf buffers and
clock gates sit directly under the ribs and drive leaf clusters of at most 24
flops. The tree is buffered for a 40 ps transition at SS with aged cells.

The SRAM clocks are joined to the flop tree after it is built. A rib runs over
each of the seven channel mouths, and each SRAM's clock buffer is tapped from
that rib at the point that brings its clock pin to the tree's insertion delay.

``clk_reg`` has a small tree of its own in the west region. The paths
between the two clocks run in the register port, and the two trees are
balanced there, at those paths, so that they close with little hold padding.

The layouts routed up to run ``clean_5`` have the tree builder's tree,
described first, which the flow now builds only with ``make
CLOCK_TREE=builder``; run ``clean_6`` has the fishbone. The builder's tree has
leaf clusters of at most 16 sinks within 40 um. Its nets above the
leaves are routed on M6 and M7 (the router's clock layer range applies to
those nets only; the leaf nets take the signal layers) and without the rule
of double width and double spacing. With the rule, on every net above the
leaves, on the branching nets or only on those longer than 40 um, global
routing ended each series of rounds with overflow left and dropped the rule
from one clock net after another. Four steps of the project's own follow the
builder. Each SRAM clock gets a ``BUFx12f`` of its own beside its pin, fed
from the net above the register leaf nearest to it; a ``BUFx4`` there gave
66 ps of transition at the pin. Each clock buffer whose loads see more than
36 ps of transition at SS takes the next larger size, round by round, and a
net whose driver is already a ``BUFx24`` and whose loads still see more than
36 ps is split in two along its longer side, each half on a buffer at the
centre of its loads (in run ``clean_4`` one ``BUFx24`` drove 13 leaf buffers
over 71 x 37 um from a corner of their box, 109.3 ps routed; on ``clean_5``'s
placement the split took the worst clock net from 98.7 to 58.9 ps with
placement estimates, run ``split_1``). Register
leaves that arrive early take delay buffers at their root, each of the size
of the leaf's driver, until each reaches the 95th percentile of the leaves
less 25 ps; delay buffers of the smallest size had left 7,966 clock pins over
40 ps. ``clk_reg`` then takes a chain of buffers at its root until the paths
from ``clk_reg`` to ``clk_core`` see, on the mean, less than 15 ps more clock
delay at capture than at launch (up to run ``clean_8`` the chain balanced the
two trees' mean insertion over all registers instead). Ahead of those steps,
a register more than 30 um from its leaf buffer moves to the nearest other
leaf buffer within 20 um that has fewer than 20 loads, and a clock net of more
than 24 loads is split in two along its longer side, the second half on a
buffer of the driver's size fed from the driver's input: in run ``clean_1``
one leaf held 16 registers over 75 um, whose clock pins reached 109 ps at TT,
and one net of the builder drove 26 leaf buffers. After the tree the
scan chains are reordered so that flops on one leaf follow each other, which
leaves shift-mode hold little to pad. The figures of this tree are in the run
records (*routed pass*), and the fishbone remains open.

The fishbone (``flow/clock_tree.tcl``) is the flow's default tree. On
``clean_5``'s placement, through the global-route stage and its repairs, it
ended at -7.4 ps of setup at SS against -120.1 ps for the builder's tree of
``clean_5`` itself, with hold +26.2 ps at SS and +10.0 ps at FF; on the
global-route parasitics its latest register arrived at 418.7 ps (builder
551.6 ps, target 420), skew over both clocks was 54.5 ps (builder 86.5 ps)
and its worst clock pin 59.8 ps, with 292 pins over 40 ps (builder 117.1 ps
and 117) (run ``fish_c5``). On ``clean_4``'s netlist the same stages ended
at -108.2 ps against -55.1 ps for that run's builder tree (run ``fish_c4``),
and at -55.3 ps with the port buffers and moved broadcast registers (run
``place_1``); in both netlists the worst paths have 78 to 79 ps between the
late launch and early capture clocks, between neighbouring ribs. So the
fishbone is the default for its insertion delay and the plan's structure,
not for setup on every netlist. Run ``clean_6`` routed it in detail for the
first time: 0 violations after nine iterations, skew over both clocks
58.2 ps at SS, its latest register at 428.8 ps, and 626 tree pins over
40 ps, the worst (70.6 ps) on the net where one repeater at the middle fed
both branches, then the gated clusters of 13 and 14 registers on an
``ICGx5``; 67.3% of its non-leaf wire was on M6 and M7, the rest mostly the
drops from the ribs to the leaf drivers' pins. The arrangement below is the one changed after that run, shown so far
through global route only (runs ``slew_2``, ``rows_1``, ``cols_1`` and
``skel_1``; the figures are in the run records, *Closure pass*).

The express line belongs to the floorplan. Its cells follow from the core and
the clock pin alone: a ``BUFx24`` beside the west pin, a repeater halfway to the
core's middle (the line is cut into pieces of at most 105 um, two from the pin
at x = 1.6 um to the middle at x = 209.4 um) and the two branch drivers at the
middle, east and west. The placement stage places them fixed on their own row
at y = 42.12 um before legalization, so the clock's structure no longer moves
with the placement (in run ``comb_1`` the middle of the segments fell at 2.01
times the repeater limit from the pin and the line took one repeater more).
On that row, three gcells above the trunk, the line found free M6: on the
trunk row its second piece had gone down to M4 for 22 um and reached 55 ps
at the branch drivers (run ``slew_2``). Past the middle the branch lines
carry the trunk segment drivers, each of which drives up to 28 fF of rib
drivers along the trunk, and a repeater where a piece would be longer than
105 um.

The trunk of ``clk_core`` runs along the rows at y = 39.96 to 40.77 um, clear
of the M6 supply straps at 39.25 to 39.92 um (the south rib drivers stand a
row below the trunk, the north ones on it, the segment drivers a row above).
On the old trunk row the south rib drivers stood under the straps, and 295 of
the 448 um of trunk segment wire went down to M4 (run ``clean_6``). The trunk
of ``clk_reg`` runs two rows below the straps. Ribs stand every 16.2 um,
1.5 times the M7 strap pitch, so that each keeps 1.9 um from the straps;
at 14.9 um some ribs fell on a strap and were routed on M5 (631 um of rib wire
in run ``clean_6``). Each rib's loads north and south of the trunk are cut into
runs of up to 15 fF, each with a ``BUFx12f`` under the trunk. Leaf clusters of
at most 16 registers and 16 um have a ``BUFx4``, and a clock gate drives at
most 11 registers within 12 um, its further clusters taking clones of the gate
with the same enable and test enable. Each of these units stands with its
clock input under its rib's M7 track, on the nearest row to its cluster where
that column is free, fixed while the rest of the placement legalizes around
it. The runs of one rib side take five columns 0.64 um apart in turn, so that
the up to 26 runs of a busy side spread over five gcell columns: with every
unit on the rib's own x, M7 overflowed at the trunk in 129 gcells and the
detours of the data nets around them left -144.6 ps of setup at global route
before the repair (run ``rows_1``); with the columns the overflow was gone
(runs ``cols_1``, ``skel_1``), though the global route took 18 runs in the
outer columns near the straps to M5. Columns 0.32 um apart, with those near a
strap kept on the rib's x, overflowed again (181 gcells on M7, run
``cols_2``). Every register is
three cells below its trunk segment. The segments near the middle take delay
buffers until they are within 10 ps of the latest, a chain for each segment:
chains shared by neighbouring segments ran along the trunk on M6 and left
178 gcells over there (run ``share_1``). Each memory's clock buffer takes delay
buffers until the memory is within 20 ps of the registers' mean arrival, in
the tree step and again at global route.

The cells on the trunk's segment nets, the rib drivers, the segment drivers,
their delay buffers and the express line's repeaters, stand fixed before the
legalization, each at the free place nearest to where the tree put it (along
the row and across rows alike) on the rows within 4 um that are clear of the
M6 straps. These nets route on M6 and M7 alone, and a pin in a gcell under a
strap has no M6 track to reach it: legalized with the other cells, 79 rib
drivers of run ``clean_8`` went to the two rows under the strap below the
trunk, and the global route kept 183 gcells of M6 overflow there. Held to the
three trunk rows, the drivers' pins filled one gcell row and the segment nets
overlapped there up to 11 deep against 6 tracks (run ``trunk_1``, 324 over);
spread over the rows within 4 um, 30 M6 gcells stayed over (run
``spread_1``). The 97 M7 gcells still over in that run lay in three columns
of busy ribs (x = 45.0, 271.9 and 302.7 to 304.4 um), where the runs of a rib
side, up to 29, piled six deep in a column near the trunk or spilled onto a
strap's gcell. A side of more than 25 runs now takes two columns more, on the
side of its rib away from the nearest M7 strap, so that a column carries at
most five runs past the trunk: the block writer's columns went from 23 gcells
over to 1 (run ``cols7_1``, 74 M7 gcells over in all, 47 on M6). The spills
onto a strap's gcell beside the outer column of two ribs (x = 45.0 and
271.9 um) are open.

``clk_reg``'s root runs out along ``clk_core``'s express line, a ``BUFx24``
beside each of that line's repeaters and its west branch driver, and back
west to the middle of its own segments, one row below, so that the delay of
both clocks to the register port is made of the same cells driving the same
lengths of wire. The paths between the clocks run there, from ``clk_reg``'s
registers to ``clk_core``'s configuration registers beside them and back. With
a chain of ``BUFx4`` at the root, balanced on the two trees' mean insertion at
SS, ``clk_core`` arrived 51.9 ps later than ``clk_reg`` at those 208 paths at
SS and 71.7 ps later at FF, where the chain is about 2.2 times faster and the
wire-bound express line about 1.4 times (run ``hold_1``, on ``skel_1``'s
tree); about 1,570 hold buffers on those paths filled the west 20 um of the
core, where detailed routing then converged slowly (run ``drc_1``: 2,948 of
the 2,952 violations left after five passes lay there). With the line, and
the root balanced at the paths themselves, the difference is 4.0 ps at SS
and 8.6 ps at FF and the tree stage's hold repair adds 3,005 buffers instead
of 4,139 (run ``mirror_1``). The line's nets take the wide rule like the
express line; without it the global route of the same placement left more
overflow (213 gcells against 143, run ``spread_2``).

Only the express line and the branch lines take the wide rule. With the rule
on every net above the leaves (319 nets, run ``ndr_1``), the global route
still had overflow after 19 of its 20 extra rounds and began to drop the rule
net by net (GRT-0273), first from the east branch line and the express line
itself, and the run was stopped.

The clock drivers of either tree are sized again at global route, from its
parasitics, before the setup repair there.

Repeaters every 40 um on the builder's long nets above the clock gates
(``repair_clock_nets``) were tried and left out: they mended those nets'
transition but made their branches up to 38 ps later, and after balancing the
mean arrivals of the ``clk_core`` leaves spread over 91.2 ps (582.1 to
673.3 ps), against 71.5 ps (531.5 to 603.0 ps) without them, at SS with
placement parasitics.

Wire budget
~~~~~~~~~~~

The kit's extraction table gives these figures per micrometre of minimum-width
wire. The last column is the length at which the wire alone adds 20 ps of
transition, half the budget, from 0.9 r c L^2 = 20 ps.

=====  ===========  ============  =============================
layer  R (ohm/um)   C (fF/um)     length for 20 ps (um)
=====  ===========  ============  =============================
M2     46.2         0.185         51
M4     20.3         0.189         76
M6     11.9         0.176         103
M7     12.5         0.147         110
=====  ===========  ============  =============================

A 330 um trunk on M6 has 3.9 kohm and 58 fF. Unbuffered, its Elmore delay
is 0.5 RC, about 114 ps, and its far-end transition about 0.9 RC, about 205 ps,
five times the limit. It must be repeated, and the layer sets how often.

The clock tree uses the low-Vt cells of the kit. A ``BUFx24_ASAP7_75t_L`` at
SS holds a 40 ps output transition up to about 47 fF, about 44 fF with aging.
With the non-default rule a trunk segment presents about 0.2 fF/um, and each
half-rib driver on it, a ``BUFx12f_ASAP7_75t_L``, about 2.3 fF. A segment of
about 82 um with its four or five ribs is then near 39 fF. The trunk is driven
at the west pin and repeated at about 82, 165 and 247 um. On M6 with the
non-default rule the wire adds less than 10 ps of transition over such a
segment, so the driver's load sets the spacing.

On M2 the wire alone would limit a segment to about 50 um, six repeaters along
the trunk instead of three. The three extra stages would take about 150 ps of
the 420 ps insertion budget, and the clock would take the tracks that the data
needs most. The clock therefore stays on M6 and M7 for everything but the leaf
nets.

About eighteen ribs carry the roughly 430 leaf clusters, seven of them over the
channel mouths and the others between, no more than about 20 um apart. Each
half rib of 33 um has its own driver on the trunk and about twelve taps. The
non-leaf wire is then about 330 um of trunk and 1,190 um of ribs. The stubs
from the ribs down to about 450 taps must stay within 0.3 um each, about
135 um together, to keep at least 90% of the non-leaf wire on M6 and M7.

Insertion and skew
~~~~~~~~~~~~~~~~~~

=====================================  ==================
stage at the far east end              estimate at SS
=====================================  ==================
pin driver, ``BUFx24``                 45 ps
three trunk repeaters                  130 ps
half-rib driver, ``BUFx12f``           30 ps
clock gate or leaf buffer              45 ps
cell derate, about 11% late            28 ps
wire, trunk, rib and leaf              20 ps
total                                  about 300 ps
=====================================  ==================

The far end meets the 420 ps insertion target with about 120 ps to spare, which
the balancing delay and the SRAM taps use. The ribs nearer the pin take delay
at their drivers to match it within the 80 ps skew target. The derates make
balance worth more than speed. On the part of the clock path that two registers
do not share, late and early derates differ by about 16%. A path between
registers at opposite ends of the trunk shares only the pin driver and loses
about 30 ps of its cycle, while registers on one half rib share all but the
last stage and lose about 7 ps. All figures in this section are planned until
the clock tree run and the clock slew script report them.

Routing adds to the insertion delay that global route shows. In run
``clean_6`` the latest register arrived at 415.9 ps at SS on the global-route
parasitics and at 428.8 ps on the routed ones, 12.9 ps more, so the tree is
held to about 405 ps at global route.

Port budgets
------------

The budgets count from the mean clock arrival at the registers.

=====================  ===========  =========  ===========  ===========
edge                   period (ps)  outside    uncertainty  inside
=====================  ===========  =========  ===========  ===========
north, culler streams  1,250        500        30           720
south, write master    1,250        625        30           595
west, register port    2,500        1,100      60           1,340
=====================  ===========  =========  ===========  ===========

Every other input is captured in a flop and every other output comes from a
flop, so these budgets hold only the wire and buffers between the pin and its
register, with the register's setup or clock-to-output time. The ready inputs
``m_axi_awready`` and ``m_axi_wready`` are the exception. Each drives the
enables of its channel's output registers in the same cycle, about 290 flops
on the W channel and 69 on AW.

=======================================================  ===============
step of the ``m_axi_wready`` path at SS                  estimate
=======================================================  ===============
pin to first buffer                                      26 ps
enable gate, load when not valid or ready                19 ps
fanout tree to 290 enables, root and 13 leaves           68 ps
enable multiplexer                                       23 ps
register setup                                           19 ps
cell derate, about 11% late                              17 ps
wire across the W register group                         15 ps
total                                                    about 190 ps
=======================================================  ===============

The estimate holds only while the W pins and their registers stay together in
the 31 um under the write master. Spread along the 330 um edge, the enable net
would need four or five repeaters on the signal layers and would take
another 150 to 200 ps, with the output registers scattered along the edge.
That would leave about 200 ps of the 595 ps before the spread of the
registers' clock arrivals around the mean and the fabric's own variation are
counted. The
figures are planned until the first timing run.

Routing
-------

Signals route on M2 to M7 and the clock nets above the leaves on M6 and M7;
the router's clock layer range applies to those nets only, and the leaf nets
take the signal layers. M8 and M9 belong to the top. Global routing uses a
layer adjustment of 0.25 and 20 rounds, and leaves any overflow to the
detailed router. Three sessions then repair from the saved global routes.
Each times every net from one fixed set of global-route parasitics, written
out and read back, and routes the nets of its new and resized cells with the
incremental global route only at its end: with the incremental route open
during repair, OpenROAD stopped on maze-router errors (GRT-0183 in hold
repair, GRT-0228 in setup repair). The first session repairs hold at FF with
the test inputs free and a margin of 15 ps. The second repairs slew, setup and
hold at SS in functional mode, the slew with the test inputs free (sign-off
judges the transition of the scan and test enable trees, which case analysis
holds constant) and 15% under the limit, since the repair's new nets have no
parasitics in the fixed set and routed wires come out longer than the global
routes; a second slew round follows from the new global routes. The third
repeats the fast-corner hold repair with a margin of 10 ps, because the slew
repair's resized cells took the fast-corner hold slack at global route from
+14.5 to +2.8 ps, while a fast-corner repair only after the slow-corner
session took setup at SS from -12.2 to -40.4 ps with its 2,362 buffers
(trials on the database of run ``clean_1``). The repair at the clock tree
works from placement estimates, and after routing it had left 25 ps of hold
at FF and 10,637 pins over the slew limit (run records, *routed pass*).

The first detailed route (``flow/detail_route.tcl``) runs five passes. It
serves the routed ECO's extraction alone, since the ECO removes every wire
and routes the whole block again after its repairs, and the violations that
it leaves send the block to that route in any case. After five passes the
wires stand where the router put them apart from local shorts and spacing
(run ``hold_trial_1``: 91,623 violations after the first pass, 1,145 after
the fifth, in 1 h 12 min at 14 threads), against 44 passes and 2 h 55 min
to no violation in run ``ring_6``.

The kit's technology file has no antenna rules, so no antenna repair runs.
Decap and filler cells fill the rows after detailed routing; with them in
the rows the router's pin access took about twice as long.

The last setup and slew misses of the routed database are mended by a
scripted ECO (``flow/eco.tcl``) that swaps cells on the failing paths, and the
drivers of nets with a pin over the slew limit, from the low to the super-low
threshold flavour. The two flavours share the footprint and the pin shapes,
so no wire changes. A session at FF (``flow/eco_hold.tcl``) then returns to
the low flavour every swapped cell with a pin under 2 ps of hold slack, with
the test inputs free, and mends the hold misses left on the routed wires with
delay buffers (``repair_timing -hold`` with a margin of 8 ps). That session
sees the fast corner alone, so the nets of the paths with less than 30 ps of
setup slack at SS, listed by the swap session, are dont-touch for its repair,
which then delays the short paths nearer their endpoints (run ``clean_12``,
without the list: a delay buffer on ``m_axi_awready``'s net took the write
master's lead counter from +23.6 to -29.1 ps at SS). The routed clock reaches
the registers later than the global route's estimate (run ``route_2``: latest
register 380.0 ps at global route, 409.5 ps routed), so the paths from the
north inputs into late registers lost the 10 ps margin of the global-route
hold repair and came to -6.0 ps at FF. The parasitics are extracted in a
session of their own, because the extractor rewrites the wires that it reads:
saved after extraction, a routed database lost the router's patch shapes, and
its GDS failed DRC.

The routed ECO (``flow/eco_route.tcl``) then sizes and buffers what is left
over the slew limit or under the setup target at SS, legalizes the new and
resized cells and the delay buffers with every other cell locked, and routes
the whole block again: a global route and a detailed route in the settings of
the first ones. Between them the repair of the global-route stage runs on the
new global routes (``flow/eco_route_repair.tcl``): the new route takes some
nets round congested gcells, and without that repair 156 pins came out over
80 ps at SS (run ``eco_13``, an ``INVx1`` driving 11 um to its load over a
route that went 30 um south and back). The wires change everywhere, so the new route is
extracted and timed again, and a last pass of threshold swaps for setup and
slew at SS, with their hold check at FF, mends what it left without changing
a wire.

The new route also moves the wires of the paths that the delay buffers had
mended, so hold at FF can fall below zero again on the final wires. The last
step of the ECO (``flow/eco_fix_hold.tcl``) mends such misses on the final
wires, in up to three rounds. Only the nets of the failing paths, less those
of the setup-critical list, are open to ``repair_timing -hold`` (margin 4 ps).
An endpoint that the repair leaves gets a delay buffer at its pin. The new
cells are legalized with every other cell locked, and their nets lose their
wires. A net whose old guides do not cover its pins gets guides over its pins'
gcells (``flow/eco_guides.tcl``). The detailed route then runs with the guides
of every other net cleared, so that the router reads their wires as routed and
keeps them. With the guides kept, it routes every net again. The round is
extracted and checked again, since the repair times the new nets without their
routed wires (in a trial on the small block of ``tests/hold_fix`` with one
flop pair, a repair to +4.1 ps came out at -1.6 ps once its buffers were
routed; record *Closure pass 10*). A detailed-route attempt
that stops on a pin without an access point (DRT-1231) names the pin, and the
next attempt reroutes that pin's net too. A round whose route leaves a
violation, or stops a sixth time, is dropped, and the miss is left to
sign-off. Each attempt spends about ten minutes on pin access at full size.

The earlier routed ECO rerouted only the changed nets (311 on run
``clean_12``) in the same way, and its detailed route did not converge (74
violations, M2 shorts and line-end spacing inside the guide boxes). Clearing
the guides of every other net leaves the router no way to move their wires,
which is the likely cause. The hold step reroutes a few short nets beside
their endpoints, where that matters less, but no full-size run has taken it to
the end (record *Closure pass 10*). The earlier ECO stays in
``flow/eco_incremental``, outside the flow, and ran in the flow up to commit
``82d593a`` (record *Closure pass 5*). Its guide check is the flow's
``flow/eco_guides.tcl``, tested on a small routed block by ``make
eco-guides-test`` in CI.

Scan
----

The eight chains hold about 1,290 flops each (planned). They are ordered after
placement to keep the chain wire short. A chain passes between the ``clk_reg``
and ``clk_core`` trees at most once, through a lockup latch.
