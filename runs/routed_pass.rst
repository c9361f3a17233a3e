Routed pass
===========

The frozen RTL of commit 22f25da was taken from its placed database (run
``placed_3``) through a new clock tree, hold and setup repair, global and
detailed routing, finish, the views and GDS, and the whole sign-off run. The
stages from the clock tree on ran in ``build/flow3`` with the flow of commit
0bd96ab and the finish stage of the commit that carries this record; the
clock tree ran at 4 threads and every later stage at 6. Synthesis, floorplan
and placement were not run again: their databases came from the build folder
of the first full pass, whose content stamps matched the committed scripts.
Each section gives what was run, what came out and what it changed.

Run names: ``cts_4`` (clock tree and hold), ``grt_6`` (global routing and its
repair), ``route_2`` (detailed routing), ``final_2`` (finish, views, GDS,
sign-off and the project's checks). ``grt_5`` and ``route_1`` are the same
stages on the tree of the first full pass, stopped as described below.

Clock tree (run ``cts_4``)
--------------------------

The first full pass left 7,966 clock pins over the 40 ps limit at SS. They
were not the builder's tree: its leaves are ``BUFx8``, and before balancing
only 7 clock nets were over 40 ps. The leaf balancing had put a ``BUFx4`` in
front of each early leaf, which then drove its 16 or 17 flops at 40 to 50 ps.
The tree script now gives each delay buffer the size of the leaf's driver,
sizes up every clock buffer whose loads see more than 36 ps (up to four
rounds before balancing and two after), and gives each SRAM a ``BUFx12f``
(a ``BUFx4`` gave 66 ps at a memory's clock pin 5 um away)::

    clock slew, round 0: worst 86.4 ps, 12 nets over 40 ps, 21 buffers a size larger
    clock slew, round 3: worst 69.5 ps, 10 nets over 40 ps, 1 buffers a size larger
    leaves of clk_core, round 0: 1520 nets, 485.8 to 603.0 ps, 95th percentile 556.5 ps, target 531.5 ps
    leaves of clk_core, round 2: 1520 nets, 531.5 to 603.0 ps, 95th percentile 556.7 ps, target 531.5 ps
    insertion: clk_core 545.0 ps, clk_reg 531.5 ps

A trial that also put repeaters every 40 um on the builder's long nets above
the clock gates (``repair_clock_nets -max_wire_length 40``, 37 buffers) made
those branches up to 38 ps later; after balancing the leaves spread from
582.1 to 673.3 ps, and the hold repair's legalization then failed on one
flop (DPL-0036). The repeaters were left out.

The clock report on the tree database, parasitics estimated from placement
(``build/exp/clock_flow3``), against the first full pass (``cts_3``):

=============================  ==========  ==========  ========
figure, func SS                cts_3       cts_4       target
=============================  ==========  ==========  ========
clk_core insertion, latest     605.8 ps    616.6 ps    420 ps
clk_core skew                  70.9 ps     75.7 ps     80 ps
skew over both clocks          79.3 ps     89.9 ps     80 ps
clock pins over 40 ps slew     7,966       115         0
worst clock pin slew           103.9 ps    99.3 ps     40 ps
=============================  ==========  ==========  ========

The worst pins are still the leaf buffer inputs of the clock gates' tree
(the builder's second level, 85 to 143 um nets), which sizing does not mend.
The skew over both clocks is now over its target: ``clk_reg`` is matched to
the mean of ``clk_core`` within 15 ps, and its arrivals (526.7 to 540.1 ps)
now lie below the whole ``clk_core`` range (540.9 to 616.6 ps).

Hold at FF in functional mode with the test inputs free found 3,238
endpoints and inserted 7,061 buffers (worst +4.5 ps); the shift-mode step at
SS inserted 38 (worst +25.1 ps); setup repair before global routing went from
-45.6 ps to 0.0 ps.

Global routing (runs ``grt_5`` and ``grt_6``)
---------------------------------------------

The nets above the clock leaves now route on M6 and M7; the router's clock
layer range applies to those nets only, and the leaf nets take the signal
layers. On the new tree global routing left no overflow after its rounds
(1,213 mm of wire), where the tree of the first full pass with its clock on M4
to M7 had left 172 segments (``grt_5``, 1,216 mm).

Setup repair inside the incremental global route had stalled in the first
full pass. The cause is the session: in the session of the full global route,
whose congestion data marks every net through an overflowed tile for
rerouting, the repair made no move in seven minutes (``grt_5``). From the
saved routes in a new session (``flow/route_repair.tcl``) it mended -110.6 ps
in 64 moves and under three minutes. The same session repairs hold at SS in
functional mode with the test inputs free: the registers behind the clock
gates have no clock edge in the flow's timer in shift mode, so their scan
paths had never been repaired at the slow corner, and with global-route
parasitics they missed by up to 31 ps. On the new tree (``grt_6``)::

    stage 5_1_0_global_route: wns -33.0 ps, tns -531.8 ps, whs -22.1 ps
    stage 5_1_global_route: wns 4.7 ps, tns 0.0 ps, whs 5.0 ps

with 23 cells resized, two buffers removed and two inserted, and 63 hold
buffers (79 endpoints);
the design then takes 22,797 um2, 65% of the core.

Detailed routing (runs ``route_1`` and ``route_2``)
---------------------------------------------------

On the tree of the first full pass (``route_1``, 8 threads) detailed routing
went from 56,153 violations after the first iteration to 5 after the 11th and
still had 5 at the 32nd, when it was stopped for the new tree's run.

On the new tree (``route_2``, 6 threads) it reached zero violations in eight
iterations (52,511, 10,371, 8,933, 354, 47, 2, 2, 0) in 1 h 42 min, with
987 mm of wire: M2 183 mm, M3 282 mm, M4 293 mm, M5 84 mm, M6 133 mm,
M7 11 mm. Peak memory was 18.5 GB.

ECO after routing (not a stage of this run)
-------------------------------------------

With parasitics extracted from the routed wires, the routed database missed
setup by 25.9 ps (TNS -381.0 ps, 69 endpoints) and hold at SS by 10.0 ps::

    stage 5_2_eco_setup_before: wns -25.9 ps, tns -381.0 ps, whs -10.0 ps

The ECO script (``flow/eco.tcl``) mended setup in 23 resizes and a pin swap
(+5.8 ps), legalized the 21 changed cells, and ran the incremental global
route and the detailed router. It reported no net unrouted by the script
itself: a separate session on the routed database showed that the
incremental global route removes the wires of the nets it reroutes (one
resized cell: 124,520 nets with wires before, 124,515 after its end). The
detailed router then went through every instance, reported 2.1 million
violations at 30% and 4.5 million at 80% of its first iteration (26 GB), and
was stopped. The ECO steps are therefore not part of ``make
signoff``: the final database is the routed one as it is, and its setup and
hold misses stand in the sign-off results below. Mending them on the routed
database is open.

Finish, views and GDS (run ``final_2``)
---------------------------------------

The finish stage reads the routed database as it is. Decap and filler cells
of both flavours fill the rows after routing (96,180 cells, 9,595 um2), and
the parasitics are extracted with the kit's one set of rules, so the SS and
FF views share a SPEF. The final database holds 223,562 instances (124,509
without fill and taps); 4.6% of them are SLVT (limit 25%). Its timing at SS
in functional mode with the extracted parasitics::

    stage 6_final: wns -25.9 ps, tns -381.0 ps, whs -10.0 ps

Each corner's timing view was written in a session of its own (SS, then FF),
with the netlist, abstract LEF and SDC written in the first. The GDS merge of
the kit's cell layouts left the three memories as their LEF abstracts, as the
kit ships no layout for them, and reported no orphan cell. The picture
``runs/duxbury_pbc_layout.png`` shows M2 to M7 of that GDS (M6 red, M7
orange: the M7 straps of the grid and the upper wires).

Sign-off (run ``final_2``)
--------------------------

Sign-off ran twice on this database. The first whole run (``signoff run``
from ``make signoff`` in a second checkout of the same scripts, 6 cores,
43 minutes) could not compare the lock, since that checkout has no lock
beside it, and still carried the first pass's pending list: every check
whose only failing item was a stale pending row failed on that row. Its
verdict was SIGNOFF FAIL with these results:

===========================  ==================================================
checks                       result on the final database
===========================  ==================================================
size, design, coverage,      pass
bench, mutants
placement, grid, macros,     pass apart from the stale pending row
routing, equiv, lvs, drc,
corners, parasitics, power,
ir, sdc, constrained,
exceptions
antenna                      nothing to judge: the kit has no antenna rules
structure                    28 constant outputs and 15 unread inputs not
                             listed under [[allow]]
crossings                    the reset pins match no crossing entry that an
                             earlier entry has not taken
electrical                   data slew over 80 ps on 10,637 pins at SS (worst
                             281 ps), 250 at TT, 148 at FF; one clock buffer
                             with 25 loads against 24
slack                        setup SS -25.9 ps (51 endpoints); hold SS
                             -10.0 ps (13), TT -3.0 ps (2), FF -24.9 ps (827,
                             5.7 ns in all); the same in shift mode
clocks                       11 register clock pins over 40 ps at TT, worst
                             66.8 ps
gatesim                      8 of 20 items: the synthesis and final netlists
                             fail the bench from the ``seed2`` start state in
                             most tests, and from every start state in
                             ``random,seed=2`` and ``resets``
rtl                          four differences from the RTL in 64 random runs,
                             ``m_axi_awaddr[0]`` to ``[3]`` in cycle 0
===========================  ==================================================

DRC ran on 76 of the die's 378 windows (sign-off's sample) and left 44,322
markers in 16 rules that stock blocks break too, which it does not judge. LVS
traced the GDS's metal and vias to the cells' pins, with the memories as
their LEF pins; the kit has no device-level LVS deck. The equivalence check
compared the RTL and the final netlist with ``scan_en`` at 0.

The worst paths, from sign-off's timing reports::

    setup, func SS
    -25.9 ps  u_block_writer.read_sel -> u_block_writer.tok_word[189]
    -25.2 ps  u_block_writer.read_sel -> u_block_writer.tok_word[187]
    -19.2 ps  u_block_writer.read_sel -> u_block_writer.acc_data[0][192]
    hold, func FF
    -24.9 ps  u_block_assembler.box_q[3715] -> u_block_assembler.box_q[1784] (scan input)
    -21.9 ps  u_axi_master.m_axi_wdata[253] -> u_axi_master.g_wq[1].data_q[233]
    -21.3 ps  u_tile_writer.tile_beat_data[60] -> u_axi_master.g_wq[0].strb_q[30]
    hold, func SS
    -10.0 ps  u_block_assembler.blk_record2[160] -> u_block_writer.anchor_q[34] (scan input)

Setup misses on the block writer's token select, which repair had met with
global-route parasitics (+4.7 ps). The fast-corner hold misses lie on paths
that the tree stage had repaired to +4.5 ps with placement parasitics; why
the routed parasitics move them by up to 29 ps is not yet traced. The data
slew misses were not traced either.

The pending list and the configuration were then brought up to these
results: stale rows removed, rows added for what fails, and the constant
outputs and unread inputs listed under [[allow]] with the interface manual's
reasons. The second whole run, from the project checkout with ``--record``
(12 cores), is the run of record in ``runs/signoff.csv``:

::

    SIGNOFF FAIL duxbury_pbc (not signed off): 21 passed; failed: structure; open: gatesim, rtl,
    crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 30 minutes. The lock, placement, grid, macros, routing, equiv, lvs,
drc, corners, parasitics, power, ir, sdc, constrained, exceptions, size,
design, bench, coverage and mutants checks passed; the goals held. Power at
sign-off's corner and workload is 98.5 mW. Structure failed only on the
[[allow]] names: bit names written with ``?`` for their brackets matched
nothing, since sign-off's names take only ``*`` as a wildcard. With the bit
names written out (commit 71a3622) the structure check alone passes, 7 of 7
items (``signoff run --only structure``), which is not a whole run.
``runs/signoff.csv`` holds the figures that this run wrote with ``--record``
(sign-off writes that file).

Project checks (run ``final_2``)
--------------------------------

``make signoff`` runs the project's checks after sign-off; they were run on
the same files while sign-off ran.

====================================  ==========================================
check                                 result
====================================  ==========================================
floorplan check, final database       0 failed: SRAM clock buffers within 15 um,
                                      chains ordered by clock with lockup
                                      latches, 18,385 of 18,385 flops on chains,
                                      2,297 to 2,299 a chain, signal wiring
                                      within M1 to M7
SLVT share                            4.6% of 124,509 instances (limit 25%)
scan shift simulation, final netlist  pass: all eight chains shift the pattern
                                      out after their length with the expected
                                      inversions (2 lockup latches each)
four-state reset, final netlist       pass: every control output known from
                                      the end of the minimum resets; the empty
                                      frame reports DONE at ``clk_core`` edge
                                      826 with ``irq`` at 0
clock report, routed parasitics       fail, ``runs/clock_report_final_2.rpt``
====================================  ==========================================

The clock report, with the SPEF of the final database at both corners:

=============================  ==========  ==========  ========
figure                         func SS     func FF     target
=============================  ==========  ==========  ========
clk_core insertion, latest     626.9 ps    384.7 ps    420 ps
clk_core skew                  79.5 ps     56.0 ps     80 ps
skew over both clocks          95.3 ps     79.0 ps     80 ps
clock pins over 40 ps slew     159         96          0
worst clock pin slew           97.3 ps     94.4 ps     40 ps
=============================  ==========  ==========  ========

Non-leaf clock wire is 13,241 um, 67.5% of it on M6 and M7 (target 90%):
5,669 um on M6, 3,271 um on M7 and 4,301 um on M2 to M5, where the router
reaches the buffers' pins and takes some segments below the clock layer
range. Worst derated slack for the hand-off, from the flow's timer::

    mode   corner  setup ps   setup tns   hold ps    hold tns
    func   SS         -25.9      -381.0     -10.0       -49.9
    func   FF         258.7         0.0     -24.9     -5693.8
    shift  SS        4451.8         0.0      12.9         0.0
    shift  FF        4725.9         0.0      -8.8       -43.8

In shift mode the flow's timer gives no clock edge to the registers behind
clock gates, so its shift-mode hold leaves them out; sign-off times them and
finds -10.0 ps at SS.

Two project scripts were mended during this pass and are seen in the final
results above: the scan shift and reset simulations had run the simulator
inside their folder with paths relative to the project, which failed when
``make`` passed a relative folder, and the clock report had looked up the
timer's net names in the database, which keeps the brackets of generate names
escaped, so that it counted 1,202 routed clock nets as missing.

Open
----

Every miss above is in ``signoff/pending``. The next work, in order: an ECO
on the routed database that holds the other wires (hold buffers at FF and SS,
setup sizing, data slew), starting from why the detailed router rerouted the
whole design; the bench failure of the netlists from the ``seed2`` start
state; the clock tree (``clk_reg`` matched to the middle of the ``clk_core``
range rather than its mean, the builder's long upper nets, the 420 ps
insertion target and the fishbone); the reset crossings entries.
