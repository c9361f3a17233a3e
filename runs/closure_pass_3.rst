Closure pass 3
==============

This pass ran a clean ``make`` of the flow that routed ``route_2``, found
the hold misses that its routed wires left at FF, gave the routed ECO a
hold repair and made its reroute hold up on the full block, and tried two
changes to the clock tree at global route.

Runs
----

============  ====================================================================
run           what it was
============  ====================================================================
clean_9       ``make route NUM_THREADS=12`` in a fresh clone of 6d608c6 with an
              empty build folder from 21:43, then in the same clone and build
              folder, moved to commit 9eef298, ``make signoff NUM_THREADS=12``
              from 01:20; the commits between change only the ECO's scripts,
              the proofs and the documents, and no stage before the ECO was
              rebuilt, since their content signatures were unchanged
eco_hold_1    the fast-corner hold repair and the routed ECO on ``route_2``'s
              database after the threshold swaps, at 4 threads
eco_hold_2    eco_hold_1 with the detailed route run again in the same session
              on the pins that it names
eco_hold_3    eco_hold_2 with threshold-only swaps kept in place
branch_1      clean_8's placement with the branch lines in pieces of at most
              70 um (stopped in the global-route repair)
rib_1         clean_8's placement with the rib drivers sized to 30 ps at global
              route
============  ====================================================================

The global route of ``clean_9`` equals ``cols7_1``'s, which ran the same flow
on ``clean_8``'s placement: 47 M6 and 74 M7 gcells over, setup -50.9 ps
before the global-route repair and -0.6 ps after it, hold +10.3 ps at FF,
register mean 355.6 ps. Placement from a clean checkout therefore repeated
``clean_8``'s, as the record *Repeatable synthesis* says it should.

Hold on the routed wires
------------------------

On ``route_2``'s routed wires, after the threshold swaps, hold at FF was
-6.0 ps on the paths from the north inputs to the intake
(``vtx_slot[4]`` to ``u_intake.vin_slot[4]``). The intake's registers in the
north-west corner take their clock about 70 ps after the mean arrival that
the input budgets count from, and the routed clock is later than the global
route's estimate (latest register 380.0 ps at global route, 409.5 ps
routed), which took what the 10 ps margin of the global-route hold repair
had left. The fast-corner session of the ECO (``flow/eco_hold.tcl``) now
mends hold on the routed wires with ``repair_timing -hold`` at a margin of
4 ps, after it has returned the swaps that cost hold, and lists the new
buffers for the routed ECO, which legalizes them with every other cell locked
and routes their nets.

=====================================  ============  ============
figure                                 eco_hold_1    clean_9
=====================================  ============  ============
hold at FF after the swaps             -6.0 ps       -2.4 ps
endpoints mended, delay buffers        30, 31        13
hold at FF after the repair            +4.2 ps       +4.2 ps
setup at SS with the buffers           -12.3 ps      -5.8 ps
=====================================  ============  ============

The setup loss at SS comes from the buffers' inputs on the paths and is
mended by the routed ECO's ``repair_timing -setup`` at SS.

The routed ECO's detailed route
-------------------------------

The first trial with the hold buffers (``eco_hold_1``) counted 122 cells as
new or resized, since a threshold swap of the drive step changes the master,
and rerouted 318 nets. After 6 minutes the detailed router stopped with
DRT-1231 on ``u_block_writer.anchor_q[52]/SE``, the scan enable pin of a flop
that no change touched and whose routed wire reaches its preferred access
point; the net's driver had not changed either. The first trial of the
routed ECO on ``clean_4`` had stopped the same way (record *Routed ECO*).
Run again in the same session on the pins that it names (``eco_hold_2``), the
router stopped on three more scan enable pins (``u_vertex_window`` and
``u_block_assembler``) and counted each attempt's violations on from the last
one's (1,092, 2,910, 4,657). With the threshold-only swaps kept in place and
off the reroute (``eco_hold_3``: 71 such cells, 51 new or resized, 107 nets),
the same pins stopped the first two attempts in the same order, and the third
passed the first pass with 1,814 violations, then stood at 1,002 from its
10th pass on. It was stopped at pass 15.

Each attempt now runs in a session of its own
(``flow/eco_route_dr.tcl``), from a database saved by the ECO's first session
that keeps every net's global-route guides. An attempt that stops on DRT-1231
lists the pins, and the next attempt removes the wires of their nets too and
routes them from their guides. ``make`` runs at most six attempts. The nets in
the violations that the detailed route left, if any, are rerouted with the
changed nets.

In ``clean_9`` the ECO changed 31 cells (13 delay buffers and 18 resized or
new cells of the slew and setup repair) and kept 81 threshold-only swaps in
place; 71 nets were rerouted. The first attempt stopped after about 6
minutes on ``u_block_writer.tok_word[308]/SE``, the second on
``u_block_assembler.box_q[927]/SE`` and ``box_q[1745]/SE``, the same two pins
as in ``eco_hold_2`` on another database. The third, with 74 nets, left 884
violations after its first pass and none after its second (02:09, 48 min
after the ECO's start). On the extracted result, setup at SS was +21.8 ps and
hold at FF +4.9 ps (+4.2 ps before the reroute), with the test inputs free.

=====================================  ============  ============  ============
figure at SS (hold at FF)              routed        after swaps   after the
                                                                   routed ECO
=====================================  ============  ============  ============
setup                                  -23.4 ps      +16.0 ps      +21.8 ps
hold                                   --            -2.4 ps       +4.9 ps
pins over 80 ps, test inputs free      85            6             2
=====================================  ============  ============  ============

Two pins stayed over 80 ps: ``wire10782/A`` at 80.4 ps, and
``clkbuf_fb_clk_reg_express_3/A`` at 121.3 ps, the end of the 98 um piece of
``clk_reg``'s line back from its turn at x 207.7 um. The global route had
taken that net (``clknet_fb_clk_reg_express_2``, with the wide rule) down to
the south edge and back, 137.9 um of M6 and 114.6 um of M7 guides, and the
detailed route followed (98.0 um on M7, 86.1 on M6, 13.4 on M4); in
``cols7_1``, on the same placement, the clock report read 83.6 ps there at
global route, and in ``route_2``, routed straight, 52.3 ps. The line's way
back runs one row below its way out and beside ``clk_reg``'s trunk, in the
same gcell row (y 38.2 um) under the M6 strap at 39.2 um. The demand on M6
in that row is the likely reason for the detour; it was not checked against
the router's capacities. The routed ECO repairs data nets only, so it left
the pin.

Sign-off of clean_9
-------------------

``make signoff`` ended at 03:07 with SIGNOFF FAIL: ``routing``, ``lvs`` and
``parasitics`` failed on one open net, ``drc`` on 6 M6.W.3 and 4 M7.W.3
markers, and ``electrical`` stayed open on the two pins above; 24 checks
passed, timing among them (setup +5.9 ps at SS, hold +3.9 ps at FF, with OCV
and aging, both modes). Check lines: ``runs/signoff_clean_9.txt``.

* ``net23920`` is the output net of ``wire23928``, a ``BUFx2`` that the ECO's
  slew repair put in front of four clock gate enables. It is on the list of
  nets to reroute, but the database saved after the incremental global route
  holds no guides for it, so the detailed route gave it no wire and counted
  no violation, and the ECO's extraction and hold check read it as a net
  without wire. The ECO now stops when a net to reroute has no guides after
  the global route, or no wire after the detailed route (commit bd9ab53;
  both checks report ``net23920`` on ``clean_9``'s databases). Why the global
  route skipped the net was not found.
* The DRC markers lie at x 110 um, y 37.0 um, where ``clk_reg``'s line turns
  down on its detour, and on ``clk_core``'s branch lines at x 260 and 398 um:
  wires of the lines' wide rule, twice the minimum width, in the layer's
  non-preferred direction, where the deck forbids an even multiple. The deck
  ran on 76 of the die's 378 windows. ``clean_6``, with the same rule, passed
  in its windows.
* The project's clock report: ``clk_core`` 407.5 ps and ``clk_reg`` 425.8 ps
  at SS (420), skew over both clocks 79.7 ps (80), 88 tree pins over 40 ps,
  85.3% of the non-leaf wire on M6 and M7 (``runs/clock_summary_clean_9.txt``).
  The detour added the ``clk_reg`` insertion over ``route_2``'s 393.8 ps.

Clock tree trials
-----------------

On ``route_2``'s routed wires, 102 clock tree pins were over 40 ps at SS: 65
leaf driver inputs at 40 to 47 ps on rib runs, 20 first delay buffers of the
segments' balancing chains and 9 repeaters and branch drivers on the express
and branch lines, the worst 77.9 ps at the end of the east branch line's first
piece (90.5 um of M6 with the wide rule, 12 loads), 5 register clock pins and
2 memory clock buffers. Every piece of the lines is about 100 um, and even a
piece with one load reaches 43 to 52 ps at its end once routed (``clk_reg``'s
line).

``branch_1`` cut the branch lines into pieces of at most 70 um, one repeater
more on each branch. After the first balancing round the segment drivers
arrived 157.2 to 268.1 ps (``cols7_1``: 162.6 to 249.0), and the latest
register came 21.3 ps later on placement estimates (412.9 ps against 391.1).
With ``route_2``'s growth from global route to routing, that leaves no room
under 420 ps, so the change was not taken.

``rib_1`` sized the rib drivers to 30 ps at global route (36 ps for the
others). It resized 21 more drivers than ``cols7_1``; the leaf inputs over
35 ps at global route fell from 79 to 41, but the worst (``leaf_317``
36.8 ps, ``leaf_398`` and ``leaf_399`` 34.2 ps, 46 to 47 ps routed in
``route_2``) did not move, since their rib drivers were already at the
largest size or their slew comes from the wire. Insertion and skew stayed
within 1 ps. The change was not taken.

Not checked
-----------

* The hold repair's margin of 4 ps for the new nets' wire was not measured
  on its own; the routed ECO's fast-corner check on the extracted result is
  the check.
* Why the router loses the access of those scan enable pins was not found.
  The attempts answer it; six attempts are a bound that was not derived.
