Closure pass
============

This pass mended the misses of the routed pass (run records, *routed pass*)
that had a cause in the bench, the RTL, the sign-off configuration or the
flow, and then ran ``make signoff`` once from a clean checkout. The trials
below ran on the databases of run ``final_2`` in scratch folders at 4 threads;
the clean run is run ``clean_1``.

Gate-level simulation (run ``gatesim_trace_1``)
-----------------------------------------------

Sign-off's gate-level check starts the netlists from random register states.
From the start state ``seed2`` most runs failed with a block that decoded to
records never transferred, and ``random,seed=2`` and ``resets`` failed from
every random start state::

    ERROR cycle 16160: block at pointer 0 triangle 0 decodes to records not transferred in the frame:
      00000001000003e8000007d0000003e8 00000002000003e9000008020000044c 325941bf4b0b2136e10b4c55a6301d7c

The RTL, built with the same Verilator options and start states, failed the
same runs at the same cycles, so the netlists were not at fault. The third
record was an unwritten word of the vertex window's SRAM. The bench drives
its ports at the falling edge, so at the first rising edge ``vtx_valid`` and
the DUT's unreset ``vtx_ready`` could both be 1; the bench counted that
transfer, and from then on offered every triangle one vertex early. The
triangle then met its last vertex in the same cycle, which the interface
manual (Slot reuse) orders triangle first, so it read the slot before the
write. In ``resets`` the same happened with the transfers of the random phase
before the first reset, and in ``random`` the generator's look-back into its
queue of recent slots could run off the front and name slot 0 before it was
written. The bench now aligns its transfer counters at the power-on reset, as
it already did after every later core reset, and clamps the look-back. The
RTL and both netlists then passed all ten runs from zeros, ones and three
random start states (50 of 50 each). No RTL changed for this.

With the fixed bench the final netlist still took more cycles in ``random``
from some start states (123,740 against 47,922 for ``seed=2``). With every
register set to the same values by name, the synthesized and final netlists
matched register for register on every cycle, so this is no netlist fault.
Verilator seeds each register from a hash of its own name, so the three
designs start from different states under one seed. A one-cycle difference in
frame 0 then changes how often the bench polls the status register, and that
loop draws from the same random stream as the later frames, so the run becomes
a different and larger workload. A bisection on the synthesized netlist
narrowed the start state to one data register without reset
(``u_axi_master.aq_addr[0][0]`` of the ``final_2`` netlists) together with
some state that is not a register; how it moves ``vtx_ready`` by one cycle was
not traced. A separate random stream for the polling loop was tried on the
synthesized netlist only and is not applied.

The interface manual now says that the window is not cleared by reset, so a
triangle that names a slot not written since the last core reset breaks the
culler's first rule, and that the first reset discards any transfer shown
before it.

Equivalence and crossings
-------------------------

Sign-off's random comparison of the final netlist with the RTL found
``m_axi_awaddr[0]`` to ``[3]`` different in cycle 0 of 4 of 64 runs. Every
source address is 16-byte aligned, so synthesis had folded those bits of the
write master's address queue to 0, and the output registers were compared
from independent start values. The write master now holds bits 39 to 4 only
and drives the low four bits as 0, listed with the other constant outputs of
the configuration.

The crossings check failed on a reset entry for shift mode. Sign-off searches
no crossing in shift mode, so the entry matched nothing; it is removed. With
the views of ``final_2`` the check then passed 5 of 5 items (run
``crossings_1``).

Slew at global route (run ``grt_slew_1``)
-----------------------------------------

Slew had been repaired only with placement estimates: at global route 13,721
pins were over 80 ps at SS, and 10,637 after routing. ``repair_design`` on the
global-route parasitics, ahead of the setup repair, inserted 1,313 buffers
on 844 nets in under 8 minutes, with setup and hold still met, but left
9,455 pins. Of those, 9,072 were the inputs of the 432 scan-enable leaf nets,
each a ``BUFx4`` driving 20 flops at 88 to 91 ps; the scan enable is constant
under the functional case analysis, and the repair left it alone. The
enable trees of the scan-swap and stitch scripts, and the fanout trees of
placement, are now built of ``BUFx6f``.

Fast-corner hold at global route (runs ``grt_hold_fast_1`` to ``_5``)
---------------------------------------------------------------------

Hold at FF was repaired only at the clock tree on placement estimates, and
after routing it missed by 24.9 ps on 827 endpoints, mostly scan paths
between leaves whose clock arrivals differ by up to 90 ps. On the global
routes of ``final_2`` hold at FF was -30.2 ps on 4,209 endpoints (margin
15 ps included).

=================  ===============================================  ==========
run                method                                           result
=================  ===============================================  ==========
grt_hold_fast_1    repair with the incremental global route open    stopped, GRT-0183
grt_hold_fast_2    full global route in the fast-corner session     not ended in 20 min
grt_hold_fast_3    estimate written as SPEF and read back           +14.9 ps
grt_hold_fast_4    SPEF read without the estimate                   -60.5 ps
grt_hold_fast_5    ``flow/route_hold.tcl`` as committed             +14.9 ps
=================  ===============================================  ==========

The first trial stopped after 1,280 buffers on a heap underflow in the global
router's maze routing of a data net, a known fault of this router version.
The fourth ran the repair on wire load models (EST-0027) and left the
``clk_core`` to ``clk_reg`` paths at -60.5 ps. The committed session estimates
the parasitics from the saved global routes, writes and reads them back, so
that the repair times every net from one fixed set of parasitics, repairs
with the test inputs free, legalizes, and routes the nets of the new cells
with one incremental global route; every net of a new buffer then had its
guides. It inserted 5,151 buffers (+1.6% of cell area) in 12 minutes. The
session runs between the full global route and the slow-corner repair,
whose hold margin went from 5 to 15 ps after the routed pass missed by
10.0 ps at SS.

Setup ECO (run ``eco_vt_1``)
----------------------------

The ECO of the routed pass added and resized cells, and its detailed route
rerouted the whole design. The new ECO swaps the cells of every failing path
from the low to the super-low threshold flavour, which share the footprint
and the pin shapes, so that no wire changes and no router runs. On the
routed database of ``final_2``, with parasitics extracted from its wires::

    stage 5_2_eco_before: wns -25.9 ps, tns -381.0 ps, whs -10.0 ps
    eco round 1: 51 failing endpoints, 318 cells to super-low threshold, worst 2.3 ps
    stage 5_2_eco: wns 2.3 ps, tns 0.0 ps, whs -10.0 ps

The slack before the ECO equals sign-off's (-25.9 ps at SS in ``final_2``).
The ECO now mends paths to +3 ps and is a stage of ``make signoff``; finish
reads its database. Hold and slew misses need new cells and so stay with
the repairs before detailed routing.

Clean run (run ``clean_1``)
---------------------------

``make signoff`` ran in a fresh clone of commit d3773c1 beside the project
checkout, with ``build/`` linked to an empty folder, at 8 threads. Synthesis,
floorplan, placement, the clock tree and the repairs after it took 52
minutes; the figures of each stage, at SS in functional mode with placement
estimates up to the clock tree and global-route parasitics after it::

    stage 3_place: wns 3.6 ps, tns 0.0 ps, whs -7.2 ps
    insertion: clk_core 472.8 ps, clk_reg 474.7 ps
    stage 4_cts_fast: wns 287.2 ps, tns 0.0 ps, whs 4.3 ps      (FF, 4,923 hold buffers)
    stage 4_2_shift_hold: wns 4513.4 ps, tns 0.0 ps, whs 25.4 ps (shift, 27 hold buffers)
    stage 4_3_setup: wns 0.8 ps, tns 0.0 ps, whs 17.0 ps
    stage 5_1_0_global_route: wns -45.1 ps, tns -1401.4 ps, whs -17.2 ps

The global-route stage then stopped twice, each time on a fault that the
trials on ``final_2``'s databases had not met, because there the sessions had
run in another order:

#. The slow-corner session found the saved global routes missing the input
   pins of the fast-corner hold buffers (``EST-0026``, over a thousand pins)
   and ``repair_design`` stopped (``RSZ-0074``, a route to one pin of two).
   The fast-corner session had opened the incremental route after its
   repair, so no net that the repair had changed was rerouted. Commit
   9a774e7 connects the new buffers' pins again with the route open.
#. With that, the fast-corner session inserted 2,400 hold buffers and ended at
   +14.5 ps at FF, with no missing route. The slow-corner session's setup
   repair, with the incremental route open, then stopped with ``GRT-0228``
   (an edge usage of 65534, a count below zero, after the repair had undone
   its own moves). Commit a9d2389 repairs that session from fixed parasitics
   too, reroutes the nets of new and resized cells afterwards, and leaves out
   the moves that change a kept cell's pins.

Each fix was pulled into the same clone and ``make signoff`` restarted at 12
threads. The stages before global routing were not run again, as their
inputs had not changed. After the second fix the slow-corner session was run
by hand on the database of the fast-corner session, whose scripts were
unchanged, once make had written the stage's new signature, so that the
stage's first two sessions were not repeated; ``make signoff`` then went on
from detailed routing. This run is therefore one clean checkout taken to the
end in three starts, not one uninterrupted run.

The slow-corner session inserted 981 buffers on 597 nets for slew, repaired
66 setup endpoints and found no hold miss at SS. With the nets routed again::

    stage 5_1_global_route: wns -11.3 ps, tns -41.9 ps, whs 28.1 ps

1,218 pins were still over 80 ps at SS with global-route parasitics, against
13,721 in ``final_2``.

Clock trunk trial (run ``cts_fishbone_1``)
------------------------------------------

The tree builder roots ``clk_core`` near the middle of the 5:1 die, so the
port net from the west edge takes five repeaters (about 150 ps at SS) before
the root, and some second-level branches run 140 um back east through three
more. A trial on the placement of ``clean_1`` built the top of the tree by
script ahead of the builder, and handed the builder only the tap nets, the
gated nets and ``clk_reg`` (``-clk_nets``). Both trees then took the flow's
SRAM buffers, slew sizing, leaf balancing and ``clk_reg`` chain. The figures
are the clock report's with placement parasitics, SS in functional mode, on
tree-only databases of the same placement:

=================================  ===========  =========  =========  ==========  ===========
tree                               clk_core     clk_core   both       pins over   delay
                                   latest (ps)  skew (ps)  skew (ps)  40 ps       buffers
=================================  ===========  =========  =========  ==========  ===========
builder's tree (flow)              514.3        42.8       46.7       128         468
one-dimensional H-tree, 8 taps     527.5        45.5       63.5       73          1,926
one-dimensional H-tree, 4 taps     499.4        44.3       62.9       74          956
trunk on the centre line, 8 taps   461.1        46.5       52.8       80          1,990
=================================  ===========  =========  =========  ==========  ===========

The trunk (``BUFx12f`` repeaters at most 80 um apart along y = 39.96 um, below
the memories' halo, and a ``BUFx12f`` tap at each of eight equal x positions)
took 53 ps off the latest arrival and kept every trunk pin under 40 ps. The
H-tree runs every leaf's path to the die's centre and back, about 390 um, and
was no faster than the builder's tree. The builder moves the driver of each
net given with ``-clk_nets`` to the root of its tree, up to 22 um away, so the
taps are moved back under the trunk afterwards. On the latest leaf of the
trunk tree the pin and three repeaters take about 207 ps, the tap 26 ps, three
builder stages to the clock gate 109 ps, the ``ICGx1`` 31 ps and the gated
tree 70 ps. The remaining 41 ps over the 420 ps target lie in the gated
branches, and the leaves without a gate arrive near 330 ps and need about
1,900 delay buffers to be balanced. The trunk is not yet in ``flow/cts.tcl``:
the gated branches and a balancing that delays only register leaves come
first. Clock wire by layer was not measured, as no trial tree was routed.

Detailed routing took 33 iterations and 1 h 37 min at 12 threads to reach
no violation (73,985 after the first, 330 after the seventh, 2 from the
twenty-first to the thirty-second). With parasitics extracted from the routed
wires, setup at SS had lost 34.6 ps against the global route, and the ECO
mended it without changing a wire::

    stage 5_2_eco_before: wns -45.9 ps, tns -2582.8 ps, whs 22.1 ps
    eco round 1: 148 failing endpoints, 588 cells to super-low threshold, worst 16.6 ps
    stage 6_final: wns 16.6 ps, tns 0.0 ps, whs 22.1 ps

These are the flow's own figures at SS in functional mode; sign-off's run on
the final database follows.

Sign-off of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran from ``make signoff`` on the final database, views and GDS of
``clean_1``. Timing passed in both modes at SS, TT and FF with the routed
parasitics; the slack check failed only because its pending row, written for
``final_2``, no longer had a miss under it, and the row is removed. Worst
slack from sign-off's reports:

=====  ==================  ==================  ==================
mode   SS setup / hold     TT setup / hold     FF setup / hold
=====  ==================  ==================  ==================
func   +4.0 / +22.1 ps     +201.3 / +14.4 ps   +267.5 / +3.3 ps
shift  +4478 / +22.1 ps    +4674 / +14.4 ps    +4739 / +3.3 ps
=====  ==================  ==================  ==================

The gate-level simulation (20 of 20), the random comparison with the RTL
(7 of 7), structure (7 of 7) and crossings (4 of 4) now pass. Data slew fell
from 10,637 pins over 80 ps at SS to 2,813 (worst 140.3 ps), and at TT and FF
the worst pins are the scan enable at the block assembler's clock gates.

Routing, DRC and LVS failed, all of which ``final_2`` had passed. The
routing check counted corner spacing errors on M2 to M7 (12,925 on M3) and
end-of-line errors on M2 to M4, and noted that no wire had a patch, since
extraction drops them::

    FAIL  lvs  gds/wires: 27 wires, vias or pins of the database are missing from the GDS
    FAIL  drc  rule/V1.M2.EN.2: 25951, rule/M3.S.6: 3024, rule/M2.S.6: 608, rule/V1.S.3: 18,
               rule/M2.S.2: 1; stock blocks have none

The errors lie all over the die, at ordinary low-Vt cells rather than the
cells that the ECO swapped. The DEF written from the final database was half
the size of ``final_2``'s and held none of the router's patch shapes (0
against 215,366), while a DEF written from the routed database of
``clean_1`` held 213,421. The ECO had saved its database after extracting
parasitics from it, and the extractor rewrites the wires that it reads; the
finish stage saves before it extracts. The GDS stream also joined 30
short-edged M2 paths, which it had not done for ``final_2``. The ECO now
extracts in a session of its own and reads the parasitics back in the
session that swaps and saves. Rerun on the routed database of ``clean_1``, it
made the same 588 swaps and the same +16.6 ps, and the DEF of its final
database again held the 213,421 patch shapes; whether the GDS is then clean is
for the next sign-off run.

The clock check passed 14 of 16 items: 14 of 18,381 register clock pins were
over 40 ps at TT in both modes (worst 109.4 ps at
``u_block_assembler.blk_tri_count[11]``). Those figures come from the
database whose wires the extractor had rewritten.

The verdict was SIGNOFF FAIL with 22 checks passed; failed: routing, drc,
lvs and slack; open: clocks and electrical. The check lines of the run as
printed, without the texts of the pending rows, are in
``runs/signoff_clean_1.txt``, and its figures in ``runs/signoff.csv``. The
project's checks that follow in ``make signoff`` had not all ended when this
record was committed (the SLVT share had passed at 5.1%), so the clock
report of this layout is not in ``runs/``. The layout picture
``runs/duxbury_pbc_layout.png`` was of the GDS of ``clean_1``; it is now of
the GDS of run ``eco_fix_1`` (the same routed wires with the fixed ECO,
*clean pass*).
