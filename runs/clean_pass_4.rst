Clean pass, fourth run
======================

This pass started ``make signoff`` once more from a fresh clone with an
empty build folder (run ``clean_5``, commit 9ed93de, 12 threads), the first
whole run with the tree step that keeps every register under its own clock
root, and used the cores beside it for trials on ``clean_4``'s and
``clean_5``'s databases. The trials changed the flow after ``clean_5`` had
started (commits aa7e250 to 111a9ae): pins placed twice, a buffer at every
output port, broadcast registers at the centre of their loads, a split of
slow clock nets in the builder's tree, and the fishbone as the default clock
tree. None of those changes is in ``clean_5``.

Run clean_5
-----------

``make signoff NUM_THREADS=12`` in a fresh clone of 9ed93de beside
``/work`` with an empty build folder, started at 22:33 and run without a
stop: synthesis to the end of placement 45 min, the tree stage with its hold
and setup sessions 16 min, the
global-route stage 33 min, detailed routing 3 h 6 min, the ECO, finish, views
and GDS 22 min, ``signoff run`` 45 min, then the project's checks.

Stage by stage (slow corner, functional mode; the global-route figures are the
repair sessions' own, on global-route parasitics):

========================================  ==================  ==================
figure                                    clean_5             clean_4
========================================  ==================  ==================
placement regions' density                0.60                0.60
end of placement, setup SS                -7.0 ps             -4.0 ps
tree stage, setup / hold at SS            +1.2 / -101.3 ps    +0.8 / -107.4 ps
registers kept on their clock root        18,381 of 18,381    (7 moved)
global route before repair, setup SS      -89.4 ps            -42.2 ps
after the slow-corner repair, setup SS    -120.1 ps           -55.1 ps
last session, hold FF                     +10.6 ps            +10.6 ps
detailed routing, iterations to 0         29                  22
detailed routing, elapsed                 2 h 52 min          2 h 7 min
routed and extracted, before the ECO      -148.6 ps           -67.0 ps
ECO threshold swaps (setup, slew)         700, 116            1,446 in all
after the ECO, setup SS / hold FF         +7.9 / +3.4 ps      +0.3 / +3.1 ps
========================================  ==================  ==================

The worst path at global route ran from ``rst_back`` at x 10.6 um through
14 buffers of its tree to the tile list writer's ``ry`` registers, 600 ps of
the path, with its launch clock at 521.4 ps and the capture clock at 430.5 ps
(see *Output port buffers and broadcast registers* below). Detailed routing
went from 77,285 violations after the first iteration to 2,217 after the
fourth and 55 after the fourteenth, then between 3 and 12 for twelve more
before 0 after the twenty-ninth (peak 20.4 GB).

Sign-off (``runs/signoff_clean_5.txt``, figures in ``runs/signoff.csv``):
SIGNOFF FAIL, 21 passed. The function of the final netlist is restored:
equivalence with the synthesized netlist, the comparison with the RTL, the
gate-level bench (20 of 20 runs), power (95.8 mW) and IR drop all passed
every item but their pending rows, which now had nothing under them
(``nothing fails under the pending row ...: remove the row``); the rows are
removed. Slack passed 36 of 36 (setup +7.9 ps at SS, hold +3.4 ps at FF),
and DRC, LVS, routing, grid, parasitics, corners, sdc, crossings, structure,
bench, coverage and mutants passed. Missed:

- ``clocks``: 3 of 18,381 register clock pins over 40 ps at TT, the worst
  40.758 ps at ``u_block_assembler.footprint[1][22]``, a leaf of the
  builder's tree (``clean_4`` passed); a new pending row.
- ``electrical`` (open): 70 pins over 80 ps at SS (``clean_4``: 39), 23 at TT
  and 19 at FF. At SS: the outputs ``m_axi_awlen[0]`` 148.4 ps and
  ``m_axi_awlen[3]`` 133.9 ps (and ``m_axi_awlen[1]``, ``tri_ready``), 15
  inputs of the builder's leaf buffers on its upper clock nets (worst
  ``clkbuf_leaf_9_clk_core/A`` 119.6 ps), a block-writer ``AO21x1`` net at
  123.0 ps, and register-port flops and hold buffers in the narrow west
  region. The pin, port-buffer and tree changes below were made for the first
  two groups; none of them is in this run.

The project's checks in the same ``make signoff``: floorplan checks on the
placed and final databases 0 failed; chains of 2,294 to 2,297 flops, each
changing clock only behind a lockup latch; SLVT 6.1% of 126,049 instances
(limit 25%); clock report FAIL (``runs/clock_report_clean_5.rpt``): insertion
557.9 ps at SS against 420 (``clk_reg`` 490.3 ps), skew over both clocks
85.6 ps at SS against 80 (``clean_4`` 64.7 ps) and 76.4 ps at FF, 131 clock
tree pins over 40 ps at SS (worst 119.6 ps, the builder's upper nets at the
leaf buffers) and 43 at FF, 70.7% of 12,196.9 um of non-leaf clock wire on M6
and M7 against 90%. The scan shift and four-state reset simulations of the
final netlist were still running when the first records of this run landed.
They were run again by hand on the kept views of ``clean_5`` with the same
commands as ``make signoff``, in the following session:

.. code-block:: text

   SCAN SHIFT PASS: every chain shifts its pattern out after its length with the expected inversions
     lengths 2294 to 2297, 18365 flops on chains        (27 min 29 s, Icarus)
   RESET XSIM PASS: every control output is known from the end of the minimum resets on
     s_axil_*ready/valid known from clk_core edge 7, irq from edge 5   (2 min 13 s)

Each of the eight chains shifted its 96-bit pattern out after its length
(2,294 to 2,297) with 2 lockup latches and the expected inversions. Since
both were run outside the make, ``make signoff``'s own exit status for
``clean_5`` is not recorded; it would have been 1 from sign-off's FAIL and
the clock report.

The layout picture ``runs/duxbury_pbc_layout.png`` is drawn from this run's
GDS by the command of ``make layout-picture``.

Fishbone on clean_5's placement (run ``fish_c5``)
-------------------------------------------------

The flow's stages from the tree through global route (``flow/cts.tcl`` to
the last ``flow/route_hold.tcl`` session, as ``make`` runs them) with
``CLOCK_TREE=fishbone`` and the express line fed from the middle of the
trunk, at 2 threads, on ``clean_5``'s placed database (``3_place.odb``).
The builder's column is ``clean_5`` itself, the same placement.

==========================================  =============  =============
figure                                      fish_c5        clean_5
==========================================  =============  =============
tree stage, setup / hold at SS              +3.8 / -86.8   +1.2 / -101.3
global route before repair, setup SS        -37.6 ps       -89.4 ps
after the slow-corner repair, setup SS      -7.4 ps        -120.1 ps
after the slow-corner repair, TNS SS        -83.4 ps       -3,176.5 ps
after the slow-corner repair, hold SS       +26.2 ps       +14.3 ps
last session, hold FF                       +10.0 ps       +10.6 ps
pins over the slew limit at global route    5              19
==========================================  =============  =============

The project's clock report (``scripts/clock_report.py``) on each final
global-route database with its global-route parasitics (the SPEF that the
last session wrote before its hold repair), functional mode:

==========================================  =============  =============
figure                                      fish_c5        clean_5
==========================================  =============  =============
``clk_core`` arrival at SS, min to max      364.2-418.7    478.7-551.6
``clk_reg`` arrival at SS, min to max       386.1-405.0    465.1-477.3
skew over both clocks, SS                   54.5 ps        86.5 ps
skew over both clocks, FF                   41.2 ps        75.1 ps
clock pins over 40 ps at SS, worst          292, 59.8 ps   117, 117.1 ps
==========================================  =============  =============

The fishbone meets the 420 ps insertion target at global route, where the
builder's tree misses it by 132 ps, and its worst clock pin stays under the
80 ps electrical limit. Its many pins just over 40 ps are the express line
inputs and the delay buffers of the segments nearest the pin (worst
``clkbuf_fb_clk_core_express_5/A``). Clock wire by layer is not known before
detailed routing. The fishbone is the flow's default from commit 111a9ae;
``make CLOCK_TREE=builder`` keeps the builder's tree.

Pins placed twice (run ``pins_1``)
----------------------------------

In ``clean_4`` the write channel's address pins had a 12 um slot west of the
write master, and ``m_axi_awlen[2]`` stood 78 um from its driver inside the
master (139.6 ps at SS, limit 80). Global placement now places the pins a
second time against the placed cells, the whole write channel free under the
master and 12 um either side (commit aa7e250). On ``clean_4``'s floorplan at
2 threads: write-channel ports more than 40 um from their farthest pin 18 to
3 (worst 88.8 um at ``m_axi_awvalid`` to 48.3 um at ``m_axi_wdata[24]``), all
700 signal ports 171 to 59 (mean 29.7 to 17.3 um); the placement slack before
the tree and repair is unchanged (-27,739.5 ps, the unbuffered nets).

Output port buffers and broadcast registers (run ``place_1``)
-------------------------------------------------------------

Two causes found in the databases (commit 1bb7034):

- Repair had left the output ports' own nets as they were: ``clean_4``'s
  ``m_axi_awlen[2]`` kept 141.0 ps at SS after both global-route slew rounds.
  Every output port now gets a ``BUFx4`` at its pin after global placement
  (380 buffers; the scan outputs keep their stitching buffer), so the wire
  from the driver is an inner net.
- In ``clean_5`` the worst path at global route (-120.1 ps after repair) ran
  from ``rst_back`` through 14 buffers of its tree to the tile list writer,
  600 ps of the path. The register stood at x 10.6 um beside the reset
  synchronizer while its inverter drove 208 loads from x 6 to 337 um: the
  driver of a net of many pins lies inside their box and feels no pull from
  them in global placement. A register broadcasting to at least 20 loads over
  more than 150 um (directly or through one inverter or buffer) now leaves its
  region and stands at the centre of its loads' box. On ``clean_5``'s netlist
  34 move: ``rst_back`` (to x 171.0 um), ``u_frame_ctrl.frame_abort`` and the
  32 ``in_box`` bits of the block assembler, whose 130 loads each are the box
  registers in the east.

Run ``place_1``: the global placement of ``pins_1`` (``clean_4``'s
floorplan and netlist, pins placed twice), then the placement stage with
both changes and the fishbone tree through global route, at 3 threads. Its
control is run ``fish_c4``: ``clean_4``'s own placed database (pins placed
once, no port buffers, no moves) through the same fishbone stages at 3
threads. ``clean_4``, the builder's tree on that placement, is the third
column. The commit message of 1bb7034 names ``clean_5``'s netlist for
``place_1`` and compares it with ``clean_5``'s placement (-7.0 ps); the run
was on ``clean_4``'s netlist, as here.

==========================================  =============  =============  =============
figure                                      place_1        fish_c4        clean_4
==========================================  =============  =============  =============
slew buffers at placement                   15,859         --             --
legal placement, setup SS                   -55.1 ps       (clean_4)      -55.1 ps
end of placement, setup SS                  +6.6 ps        (clean_4)      -4.0 ps
tree stage, setup / hold at SS              +1.6 / -89.4   +0.1 / -86.8   +0.8 / -107.4
global route before repair, setup SS        -50.4 ps       -52.4 ps       -42.2 ps
after the slow-corner repair, setup SS      -55.3 ps       -108.2 ps      -55.1 ps
after the slow-corner repair, TNS SS        -830.9 ps      -11,212.9 ps   -2,468.5 ps
after the slow-corner repair, hold SS       +19.4 ps       +26.4 ps       +18.5 ps
last session, hold FF                       +10.2 ps       +10.2 ps       +10.6 ps
==========================================  =============  =============  =============

On the same netlist and tree, the two placement changes and the second pin
placement took the slow-corner repair's end from -108.2 ps (TNS -11,212.9 ps)
to -55.3 ps (TNS -830.9 ps). ``fish_c4``'s worst path runs from
``u_frame_ctrl.frame_abort`` through the strip builder to the intake's
``tq_box`` registers, with the launch clock at 389.3 ps and the capture clock
at 310.5 ps under the late and early derates (48.8 ps of reconvergence
credit); ``place_1`` moved ``frame_abort`` to the middle of its loads, and its
worst path is inside the block writer (``i_sel`` to ``index_beat_data``,
launch 395.9 ps, capture 317.9 ps), through about 25 repeaters of long nets.

``place_1`` also showed a fault of the port buffers as first written: left on
their pins, outside the rows, the buffers joined no region and were legalized
into the 1.9 um gap between the write master's region and the tile list
writer's, up to 25 um from their pins, so that 16 pins were over the slew
limit at global route, the worst ``m_axi_wdata[191]`` at 221.6 ps (``clean_4``:
18, ``fish_c4``: 4). The buffers now move into the core beside their
pins before the regions are joined (commit 3db0c6a; run ``place_2``, the same
global placement to legal placement at 3 threads: 10 of 412 output drivers
over 10 um from their pins against 361 in ``place_1``, worst 34.2 um at
``m_axi_awprot[2]``; not yet taken to global route).

The clock report on ``place_1``'s global-route database and parasitics:
``clk_core`` 360.3 to 419.9 ps at SS (target 420), skew over both clocks
59.6 ps, 432 clock pins over 40 ps, worst 59.1 ps.

So the fishbone is not better than the builder's tree on every netlist. On
``clean_5``'s netlist it ended the global-route stage at -7.4 ps against
-120.1 ps; on ``clean_4``'s it ended at -108.2 ps against -55.1 ps, and at
-55.3 ps with the placement changes. In both the worst paths have 78 to
79 ps between late launch and early capture clocks. The fishbone stays the
default because it meets the insertion target and the plan's structure, which
the builder's tree does not; the local skew between its ribs at the
derates is an open item for the next run.

Slow clock nets of the builder's tree (runs ``split_1`` to ``split_3``)
-----------------------------------------------------------------------

In ``clean_4`` one ``BUFx24`` of the builder drove 13 leaf buffers over
71 x 37 um from a corner of their box (85.8 ps at their inputs with placement
estimates, 109.3 ps routed; 13 of the run's 39 pins over the electrical
limit). The tree step now splits a clock net whose driver is already a
``BUFx24`` and whose loads still see more than 36 ps at SS, each half on a
copy of the driver at the centre of its loads, and sizes again (commit
9a5eaa4). On ``clean_5``'s placement, tree stage alone at 1 thread:

=========================  ===========  ===========  ===========  ===========
figure at the stage's end  clean_5      split_1      split_2      split_3
=========================  ===========  ===========  ===========  ===========
split passes               none         2            4            3 [#in]_
worst clock net (ps)       98.7         58.9         83.0         82.9
clock nets over 40 ps      9            3            4            4
setup / hold SS (ps)       +1.2/-101.3  +0.9/-98.9   --           --
=========================  ===========  ===========  ===========  ===========

.. [#in] with drivers whose own input is over 36 ps left out; its first two
   passes split the same nets as ``split_1``

``split_2`` and ``split_3`` were stopped after their last sizing. More than
two passes split the copies again (one leaf net down to single loads), so the
flow runs two, with the rule of ``split_3``. ``clk_core`` latency in
``split_1`` 440.5 to 544.7 ps against 440.3 to 544.5 ps, and all 18,381
registers kept their clock root. The fishbone, now the default, does not use
this step.

Routed ECO with new cells (run ``eco_route_1``, stopped)
--------------------------------------------------------

On ``clean_4``'s routed database with its final SPEF: ``repair_design`` on
the routed parasitics at a 5% margin found 126 slew violations and added 124
buffers and 12 resizes; only the new and resized cells were legalized (the
rest locked), their nets' wires destroyed and the incremental global route
closed. The detailed router then spent 48 min at 3 threads in pin access and
its first iteration went over the whole block (19.4 GB at 30%), with
``DRT-1231`` on a scan enable pin of an untouched flop and 797 violations at
30%. It was stopped to keep memory for ``clean_5``'s detailed routing, so an
ECO that adds cells on the routed database is still untried to the end; the
port buffers and the clock split above take the causes of ``clean_4``'s slew
misses out before routing instead.

CI
--

``.ci/run`` from a fresh clone of d6d2fc7 with no HOME at 2 threads, beside
``clean_5``'s detailed routing and ``place_1``: passed in 17 min 13 s.
