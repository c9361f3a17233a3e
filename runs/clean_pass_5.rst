Clean pass, fifth run
=====================

This pass ran ``make signoff`` from a fresh clone with an empty build folder
(run ``clean_6``, commit a95c36a, 12 threads), the first whole run with the
fishbone clock tree, the second pin placement, the output port buffers and
the broadcast registers at the centre of their loads. Trials on its
placement beside it changed the fishbone and the placement for the next run
(runs ``slew_2``, ``far_1``); neither change is in ``clean_6``.

Run clean_6
-----------

``make signoff NUM_THREADS=12`` started at 05:09 in a fresh clone of a95c36a
beside ``/work``. Synthesis, floorplan and global placement took 7 min,
placement 61 min, the tree stage with its hold and setup sessions 21 min, the
global-route stage 37 min, detailed routing 1 h 38 min, the ECO 9 min and
finish, GDS and the timing views 14 min. The views were complete at 09:16.
The make was then stopped and started again in the same build folder from
commit 347b8fb, whose Makefile differs only in the ``signoff`` recipe: it
runs the project's checks beside the sign-off run (the scan shift alone takes
27 min). No stage was rebuilt, since every stage's signature was unchanged.

Stage by stage (slow corner, functional mode; the global-route figures are the
repair sessions' own, on global-route parasitics):

========================================  ==================  ==================
figure                                    clean_6             clean_5
========================================  ==================  ==================
clock tree                                fishbone            tree builder
legal placement, setup SS                 -195.8 ps           -8.0 ps
end of placement, setup SS                -1.3 ps             -7.0 ps
tree stage, setup / hold at SS            +1.3 / -93.8 ps     +1.2 / -101.3 ps
registers kept on their clock root        18,381 of 18,381    18,381 of 18,381
global route before repair, setup SS      -55.5 ps            -89.4 ps
after the slow-corner repair, setup SS    -70.7 ps            -120.1 ps
last session, hold FF                     +10.3 ps            +10.6 ps
detailed routing, iterations to 0         9                   29
detailed routing, elapsed                 1 h 38 min          3 h 6 min
routed and extracted, before the ECO      -82.6 ps            -148.6 ps
ECO threshold swaps (setup, slew)         152, 33             700, 116
after the ECO, setup SS / hold FF         +12.8 / +3.2 ps     +7.9 / +3.4 ps
========================================  ==================  ==================

The legal placement's -195.8 ps was a path in the block writer through
chains of slew buffers that the repair had strung on one net; the setup
repair that follows removed four buffers and resized 16 cells and ended at
-1.3 ps. The worst path at global route and after routing ran from
``frame_clear``, a register of the frame control at x 8.9 um in that unit's
region, along 400 um to the tile list writer and on to a tail memory at
x 409 um: launch clock 399.4 ps late against 331.6 ps early at the memory,
27.7 ps of it given back as common path. Detailed routing went from 66,482
violations after the first iteration to 507 after the fourth and 0 after the
ninth (peak 19.7 GB).

Sign-off (``runs/signoff_clean_6.txt``, figures in ``runs/signoff.csv``):
SIGNOFF FAIL, 26 passed. Slack passed 36 of 36 (setup +12.8 ps at SS, hold
+3.2 ps at FF); equivalence, the comparison with the RTL, the gate-level
bench (20 of 20), power (94.3 mW), IR drop, DRC, LVS, routing, grid,
parasitics, corners, sdc, crossings, exceptions, structure, bench, coverage
and mutants passed. The register clock pins at TT now pass: ``clocks``
failed only on its pending row, with nothing left under it (``nothing fails
under the pending row duxbury_pbc:clocks: remove the row``); the row is
removed. Open:

- ``electrical``: 8 data pins over 80 ps at SS in both modes and 3 at TT,
  none at FF (``clean_5``: 70, 23 and 19). The worst two, 141.2 and 140.9 ps,
  are the loads of one net in the block writer, driven by an ``AO21x1`` of
  the super-low threshold about 50 um from its two loads; the ECO swaps
  thresholds only, so it could not mend it. The port buffers and the fishbone
  took the earlier groups (output ports, the builder's leaf-buffer inputs)
  out.
- ``electrical``, ``port_buffers``: ``rst_core_n`` meets the reset bypass
  gate with no buffer between. In earlier runs a hold buffer had stood there
  by chance; the flow now buffers every switching input at its pin (commit
  3efa007, 269 buffers on this netlist), not yet through a run.

The project's checks, run beside sign-off by the ``signoff`` recipe of
347b8fb: floorplan checks on the placed and final databases 0 failed, with
chains of 2,294 to 2,297 flops; SLVT 5.4% of 122,073 instances (limit 25%);
the scan shift of all eight chains and the four-state reset simulation of
the final netlist passed. The clock report failed
(``runs/clock_report_clean_6.rpt``):

==============================  ==========  ==============  ==============
figure (SS, functional mode)    target      clean_6         clean_5
==============================  ==========  ==============  ==============
latest register (clk_core)      420 ps      428.8 ps        557.9 ps
skew over both clocks           80 ps       58.2 ps         85.6 ps
clock tree pins over 40 ps      none        626, 70.6 ps    131, 119.6 ps
non-leaf wire on M6 and M7      90%         67.3%           70.7%
==============================  ==========  ==============  ==============

The slowest tree pins are the inputs of the express line's repeaters and of
the delay buffers beside the middle of the trunk, all on the one net that
fed both branches, and the gated clusters of 13 and 14 registers on an
``ICGx5``. Of the 6,204.4 um of non-leaf clock wire, 1,373.9 um is on M2 to
M4 and 656.9 um on M5: the drops from the ribs to the leaf drivers' and
gates' pins. ``make signoff`` ended with status 2.

The layout picture ``runs/duxbury_pbc_layout.png`` is drawn from this run's
GDS by the command of ``make layout-picture``.

Trials on clean_6's placement
-----------------------------

Run beside ``clean_6`` at 2 or 3 threads, each from a copy of the flow in its
own folder, and taken to the end of the global-route stage; the figures are
the repair sessions' own and the clock report's on the global routes.

========================================  ==========  ==========  ==========
figure (SS)                               clean_6     slew_2      far_1
========================================  ==========  ==========  ==========
global route before repair, setup         -55.5 ps    -35.9 ps    -46.1 ps
after the slow-corner repair, setup       -70.7 ps    -9.6 ps     -11.6 ps
latest register (clk_core)                415.9 ps    383.8 ps    --
skew over both clocks                     56.5 ps     53.2 ps     --
clock tree pins over 40 ps                311         74          --
register clock pins over 40 ps            225         0           --
========================================  ==========  ==========  ==========

``slew_2`` changed the fishbone. With the centre feed the express line's
last repeater stood at the middle and drove both branches on one net, which
ran a step of about 100 um each way with every segment driver near the
middle on it (54 to 58 ps at their inputs). Two branch drivers now stand at
the middle in the place of that repeater, which also takes one buffer off
the way to the ends, so the latest register came 32 ps earlier. The clock
gates take at most 11 registers within 12 um (14 within 16 um before), and
a rib run carries at most 18 fF (22 fF). A first try, ``slew_1``, kept the
repeater at the middle, added the branch drivers after it and cut the
clusters to 10 and the runs to 16 fF; its leaves reached 433.5 ps with
placement estimates and it was stopped. The remaining 74 pins are the branch
drivers' inputs (55.2 ps, the 100 um net from the last repeater before the
middle), rib driver inputs on loaded trunk segments (up to 47.0 ps) and leaf
inputs up to 42.4 ps.

``far_1`` changed the placement. ``frame_clear`` and 21 other registers
carry status and commands between units at the two ends of the block, and
their unit's region held them at their own end, 80 um or more from every
load. Each now moves halfway towards its loads with the inverter or buffer
that it alone drives, so the wire is shared between the path into it and
the path out of it. The worst path after the repair is then inside the block
writer.

Both changes are in the flow since commits 3bbbda5 and be8ec3f, with the
input port buffers of 3efa007. None of the three has been routed.

A trial of both changes together (run ``comb_1``, ``far_1``'s placement with
the fishbone of 3bbbda5) ended the global-route repair at -30.3 ps, worse
than either alone. Its trunk's middle fell at x 213 um, 2.01 times the 105 um
repeater limit from the pin, so the line to the middle took two repeaters
where ``slew_2`` had one, and the clock arrived about 30 ps later (387.2 ps
against 356.7 ps at the tree stage). The repeater count therefore steps with
the middle's position; that is open. Its worst path runs from
``cfg_chunk_base`` in the frame control to the tile writer, a register that
the 80 um rule leaves in place because it has a load near it as well.
