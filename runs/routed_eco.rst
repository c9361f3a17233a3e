Routed ECO
==========

The ECO stage of the flow mends the last setup and slew misses of the routed
``duxbury_pbc`` database. Its first part swaps cells of the failing paths and
of the weak drivers from the low to the super-low threshold flavour, which
share the footprint, so that no wire changes. A driver that is already of the
super-low flavour cannot be mended that way: in run ``clean_6`` sign-off found
8 data pins over the 80 ps transition limit at SS, the worst 141.2 ps at
``u_block_writer.cell_47584/B2`` on a block-writer net of about 50 um driven
by an ``AO21x1`` of the super-low flavour. The routed ECO described here
follows the swaps and mends such nets by sizing and buffers, with the changed
nets rerouted and the result extracted and checked again. It is meant for the
last few misses, not as a substitute for mending their causes earlier in the
flow.

Why the first trial rerouted the whole block
--------------------------------------------

The first trial (``eco_route_1``, on the database of run ``clean_4``) ran
``repair_design`` on every net, legalized the 136 new and resized cells with
every other cell locked, removed the wires of the 262 nets on their pins and
ran the incremental global route and ``detailed_route``. Its log and the
detailed router's source show why the router then worked on the whole block:

* A ``detailed_route`` in a new session builds the router's own copy of the
  whole design from the database. Pin access ran again for all 130,400
  instances (521 instance patterns, 60,243 row groups): 2 h 26 min of CPU and
  48 min at 3 threads, against 10 min at 12 threads in the first route.
* The database keeps the global-route guides of every net, and the
  incremental global route only replaces those of the nets it reroutes, so the
  router read 1,394,364 guides and the track assignment placed 984,668 wires,
  the work of the first route.
* The first pass of the detailed router is a sweep of workers of 7 by 7 gcells
  over the whole die. The nets whose wires the router read from the database
  are marked as routed and are not ripped up in the first three passes, but
  each worker loads every wire in its box, and the workers of a batch keep it
  until the batch ends. The trial reached 19.4 GB at 30% of the first pass
  (the first route: 13.6 GB at the same point).
* It stopped with ``DRT-1231`` (a pin without an access point in the worker)
  on the scan enable pin of an untouched flop. The router raises this error
  when a net's routed shape meets a pin in the worker's box but none of the
  pin's access points lies in that box. The most likely cause is that the
  access points of the new session were not those that the routed wire had
  been made for, next to a new or moved cell. The step below therefore
  compares them; on the run below none of the unchanged cells' pins moved.

The routed ECO step
-------------------

The step (``flow/eco_route.tcl``) reads the database of the swaps with the
parasitics extracted from the routed wires and does, in order:

#. It lists the pins over their transition limit at SS with the test inputs
   free, as the swap session does, and the setup slack. With no pin over and
   no negative slack it says so and stops, and the database of the swaps is
   the stage's result; nothing is rerouted.
#. ``repair_design`` with a slew margin of 10% repairs the failing nets alone:
   every other net is dont-touch for the repair and gets its flag back after
   it. A negative setup slack goes to ``repair_timing -setup`` (worst paths
   only, without pin swaps, cloning or buffer removal).
#. The new and resized cells are legalized with every other cell locked.
#. ``pin_access`` runs for the whole block, and the preferred access point of
   every routed pin is compared with that stored in the database; the nets of
   pins whose access moved are rerouted with those of the changed cells.
#. With the incremental global route open, the pins of the changed cells are
   connected again, so that the global router reroutes their nets; the routed
   wires of those nets are removed.
#. The guides of every other net are cleared, so that track assignment and the
   first pass of the detailed router route the changed nets alone.
   ``detailed_route -no_pin_access`` uses the access points of step 4. The
   database is saved; routing violations left make the step fail.

A session of its own then extracts the new wires and reports setup and slew at
SS (``ECO_PASS=route flow/eco_extract.tcl``), and the fast-corner session
(``ECO_PASS=route flow/eco_hold.tcl``) checks hold at FF with one corner
loaded. It fails if the worst hold slack, with the test inputs free, is below
that which the swaps left (written by the swap pass of the same script), and
otherwise saves the stage's database ``5_2_eco.odb``. The database saved after
the route is never one that was extracted, since a saved database lost the
router's patch shapes after extraction.

Run on clean_6's database
-------------------------

The step ran on a copy of run ``clean_6``'s database after the threshold swaps,
in a build folder of its own at 4 threads on a shared machine, with the
parasitics that had been extracted from the same wires. ``repair_design`` reported 5 slew
violations on the 6 failing nets and put in 3 ``BUFx2`` buffers; no cell was
resized, and legalization moved the 3 buffers by at most 0.9 um. Pin access
found no pin of an unchanged cell with a new preferred access point, so the
reroute took the 6 nets on the buffers' pins (3 wires removed, 3 new nets),
with 94 guides and 36 track-assignment wires.

================================  ==============  ===============
figure                            before the ECO  after the ECO
================================  ==============  ===============
cells new or resized              none            3 (buffers)
nets rerouted                     none            6
routing violations                0               0
pins over 80 ps at SS             8 on 6 nets     5 on 3 nets
worst transition at SS            141.2 ps        141.2 ps
setup WNS at SS                   +12.8 ps        +12.8 ps
hold WNS at FF, test inputs free  +3.2 ps         +3.2 ps
================================  ==============  ===============

The slew figures are from ``report_check_types -max_slew`` on extracted
parasitics with the test inputs free. The pins mended were ``wire2330/A``
(82.6 ps), ``wire2264/A`` (81.8 ps) and ``u_vertex_window.cell_5526/C``
(80.7 ps). The repair left the block-writer net of ``cell_47583`` (141.2 ps),
``wire16218/A`` (85.0 ps) and the port ``scan_out[1]`` (80.7 ps) as they were,
so the weak driver that motivated the step is not mended yet.

The session took 1 h 28 min and at most 20.0 GB:

=============================  ==========  ============
phase                          elapsed     memory
=============================  ==========  ============
report, repair, legalization   6 min       2.3 GB
pin access                     40 min      3.7 GB
track assignment               12 s        4.9 GB
detailed route, pass 0         20 min      19.5 GB peak
detailed route, passes 1, 2    21 min      19.5 GB
=============================  ==========  ============

The first pass left 33 violations on M3 to M6, the second 1 and the third
none. The extraction of the result took
6.5 min and the fast-corner check 3.5 min. The finish stage ran on the
result: 109,998 fillers, legal placement, extraction of 123,076 nets, setup
+12.8 ps and hold +27.7 ps at SS. A first attempt of the same step was
stopped at 19.1 GB, 25% into the router's first pass, before it was known that
the memory levels off there.

The hold check was shown to fail on a bad input: with a slack of 99.0 ps
written as the swaps' result, the fast-corner session stopped with "the routed
ECO took hold at FF from 99.0 to 3.2 ps". The step was also run on its own
result with the new parasitics: it found the 5 pins on 3 nets, and
``repair_design`` changed no cell, so the step said so and rerouted nothing.

Not checked
-----------

* The routed ECO above mended only what ``repair_design`` mends on the
  failing nets. It left the 141.2 ps block-writer net untouched, as the
  global-route repair had (*Closure pass*, section Data slew). After that run
  the step was given the drive step of the global-route repair, which takes
  the driver of each net still over 76 ps up in drive and flavour until the
  extracted wire is under it. On the same database and parasitics, in a
  session of its own without the reroute and at a target of 72 ps, the drive
  step changed 293 of 304 drivers (most to the super-low flavour alone) and
  left two pins over 80 ps (``scan_out[1]`` and
  ``u_vertex_window.cell_5526/C``, 80.7 ps), the 141.2 ps net among those
  mended. The whole step with the drive step, its reroute and its hold check
  has not been run.
* The detailed router cannot look at the changed nets alone in a new session:
  its first pass sweeps the whole die and holds about 19.5 GB at 4 threads,
  at the session limit, and pin access for the whole block takes 40 min. An
  ECO that only swaps thresholds needs neither, which is why the step stops
  before the repair when nothing fails.
* The setup branch (``repair_timing -setup``) did not run, since setup was met
  after the swaps.
* The failure on routing violations left after the detailed route was not
  shown on a bad input.
* Sign-off was not run on the result, and the new nets' parasitics were only
  checked through the flow's extraction.
