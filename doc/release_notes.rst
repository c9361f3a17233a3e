Duxbury-PBC release notes
=========================

Release 1.0 is the first hand-off of ``duxbury_pbc`` to chip integration.
The block is the parameter-buffer primitive-block compressor of a tile-based
GPU, one flat ASAP7 hard macro at 800 MHz with a 400 MHz AXI4-Lite register
port, 14 SRAMs and full scan in eight chains. It is timed under AEC-Q100
Grade 1 settings with aging applied.

The release has not been made. It needs a release run, a ``make signoff``
from a clean checkout whose sign-off passes under the release bars with
nothing open. No release run exists yet. The figures below are those of run
``clean_6``, the fifth clean pass and the last routed layout, and the release
run replaces them.

Content
-------

=========================  ====================================================
item                       content
=========================  ====================================================
RTL                        frozen at commit 22f25da, with five changes since
                           (Duxbury-PBC specification, section RTL freeze)
committed views            abstract LEF, timing models for ``func`` at SS, TT
                           and FF and for ``shift`` at SS and FF, and the
                           constraints of both modes
built views                the final netlists, the parasitics of the three
                           corners and the GDS, from ``make views``
documents                  Duxbury-PBC specification, interface, integration
                           notes, physical plan, design review and these
                           release notes
reference model            the Python model with 199 tests and eleven
                           fixed-timing image cases
bench                      the self-checking bench with fourteen sign-off runs,
                           whose decoder checks every block and tile list
flow                       ``make signoff`` from synthesis through GDS, the
                           views, sign-off and the project's checks
=========================  ====================================================

The views, their content and how they are built are described in
*Duxbury-PBC integration notes*, section Hand-off views. The GDS holds no
layout for the 14 memories, since the kit has none, and the chip's assembly
must supply them.

Figures against targets
-----------------------

The figure column holds run ``clean_6``'s figures, to be replaced by the
release run's. The status is that run's result against the target.

==============================  ===================  ==========================  ==========
target                          limit                clean_6, to be replaced by  status
                                                     the release run
==============================  ===================  ==========================  ==========
strip rate, cycles a triangle   at most 1.0          1.0000                      met
restart rate                    at most 3.0          2.9917                      met
footprint-bound strip           at most 1.5          1.4641                      met
bench runs on RTL               all pass             14 of 14                    met
bench on the netlists           all pass             20 of 20                    met
equivalence with synthesis      pass                 pass                        met
comparison with the RTL         pass                 pass                        met
line and branch coverage        90%                  99.7%, 98.9%                met
mutants caught (all, control)   85%, 70%             93.3%, 85.0%                met
die area                        at most 35,961 um2   35,960.2 um2                met
SLVT share                      at most 25%          5.4%                        met
scan chains balanced            within 10%           2,294 to 2,297              met
scan shift, final netlist       all chains           8 of 8                      met
reset, four-state, netlist      no unknown           pass                        met
setup slack, SS                 at least 0           +12.8 ps                    met
hold slack, FF                  at least 0           +3.2 ps                     met
slack, every mode and corner    at least 0           36 of 36                    met
register clock pins, TT         40 ps                36.1 ps, none over          met
clock skew, SS                  80 ps                58.2 ps                     met
clock insertion, SS             420 ps               428.8 ps                    missed
clock slew at tree pins, SS     40 ps                70.6 ps, 626 over           missed
clock wire on M6 and M7         at least 90%         67.3%                       missed
data slew, SS                   80 ps                141.2 ps, 8 pins over       missed
buffer at each switching port   every port           ``rst_core_n`` without      missed
detailed routing violations     none                 0                           met
grid, LVS, DRC, routing rules   pass                 pass                        met
power, TT workload              measured             94.3 mW                     pass
static IR drop                  2% on each rail      1.46%                       met
timing models against layout    5 ps or 2%           none of 6,464 checks off    met
committed views rebuilt         equal                not judged                  open
sign-off                        SIGNOFF PASS         SIGNOFF FAIL                open
==============================  ===================  ==========================  ==========

The figures are sign-off's, except the SLVT share, the chain balance and the
clock tree figures, which are the project's checks on the final database, the
scan shift and four-state reset simulations of the final netlist, and the
model check of the timing models on the same layout. The die-area goal was
added after run ``clean_6``, whose sign-off judged only the two throughput
goals, so its figure is the measured die. Sign-off's comparison of the
committed views with a rebuild was not yet configured in that run.

Listed misses
-------------

These items are open in the sign-off record. Each gives the figure of run
``clean_6`` and the reason.

==========================  ==================================  ==================================
miss                        clean_6                             reason
==========================  ==================================  ==================================
data slew                   8 pins over 80 ps at SS in both     The worst two, 141.2 and 140.9 ps,
                            modes, 3 at TT, none at FF          are the loads of one block-writer
                                                                net, driven by a super-low
                                                                threshold ``AO21x1`` about 50 um
                                                                away. The ECO swaps thresholds
                                                                only and cannot add a buffer.
buffer at ``rst_core_n``    the pin meets the reset bypass      An earlier hold buffer had stood
                            gate directly                       there by chance. The flow now
                                                                buffers every switching input.
clock insertion             428.8 ps at SS against 420,         One repeater at the trunk's middle
                            ``clk_reg`` 402.3 ps                fed both branches, a stage more on
                                                                the way to the ends. With a driver
                                                                for each branch the latest
                                                                register came 32 ps earlier at
                                                                global route (run ``slew_2``).
clock tree slew             626 pins over 40 ps at SS, 117 at   The worst pins are the express
                            FF, worst 70.6 ps                   line's repeaters and delay buffers
                                                                beside the trunk's middle, on the
                                                                one net that fed both branches.
clock wire on M6 and M7     67.3% of 6,204.4 um                 The drops from the ribs to the
                                                                leaf drivers' and gates' pins take
                                                                1,370 um on M2 to M4 and 657 um on
                                                                M5.
fishbone structure          the wide rule on the express line   On the trunk segments and ribs the
                            alone                               rule left the global route with
                                                                overflow.
==========================  ==================================  ==================================

In ``shift`` mode the timer passes no rising clock edge through a clock gate
whose test enable the constraints hold, so the clock report measures shift
mode with that case analysis lifted. At the sinks that no gate stands before,
the arrivals are the same with and without it.

Known weaknesses
----------------

These are not in the sign-off record, but the chip team should know them.

=====================================  ============================================
weakness                               effect
=====================================  ============================================
paths between the fishbone's branches  Registers on the two branches have up to
                                       78 ps between late launch and early capture
                                       clocks, since their clock paths part at the
                                       middle of the trunk.
repeater count of the express line     The count steps with the position of the
                                       trunk's middle. In run ``comb_1`` the line
                                       took one more repeater and the clock came
                                       about 30 ps later.
ECO on the routed database             An ECO that added cells was tried once and
                                       stopped when the detailed router went over
                                       the whole block (run ``eco_route_1``). The
                                       last slew misses are mended before routing
                                       or by threshold swaps only.
synthesis from clone to clone          The same commit gives the same cell counts
                                       with cells numbered differently, so each
                                       clean run places and routes its own netlist
                                       and the release run's layout will differ
                                       from ``clean_6``'s.
bench start state                      In the ``random`` run the bench's cycle
                                       counts depend on the start state, since its
                                       status polling draws from the stream that
                                       makes the later frames.
analyses not made                      Electromigration, the dynamic drop, power at
                                       SS and in ``shift`` mode, RC corners,
                                       crosstalk, the capture cycle of test mode and
                                       memory test (*Duxbury-PBC integration
                                       notes*, section What was not analysed).
temperature span                       The kit's corners end at 0 C and 100 C, so
                                       the timing does not cover the whole Grade 1
                                       range.
=====================================  ============================================

Changes since run clean_6
-------------------------

The flow has changed since run ``clean_6`` started. None of these changes
has been routed, and the release run is the first to carry them all.

=========================================  ==============================================
change                                     result so far
=========================================  ==============================================
each branch of the fishbone has a driver   run ``slew_2`` at global route, latest
of its own at the middle, clock gates      register 383.8 ps and 74 tree pins over
drive at most 11 registers and rib runs    40 ps, against 415.9 ps and 311 on
carry at most 18 fF                        ``clean_6``'s placement
a register whose every load is 80 um or    run ``far_1``, setup after the global-route
more away moves halfway to its loads       repair -11.6 ps against -70.7 ps
a buffer at every switching input          269 buffers on ``clean_6``'s netlist
both placement and tree changes together   run ``comb_1``, -30.3 ps after the
                                           global-route repair
=========================================  ==============================================

Later releases
--------------

A later release would close the clock targets of the physical plan, the
insertion delay, the tree slew and the share of M6 and M7 with the wide rule
over the trunk and ribs. It would need an ECO that adds cells on the routed
database without rerouting the block, for nets such as ``clean_6``'s weak
block-writer net, and an express line whose repeaters do not step with the
trunk's middle. It would also add the analyses that release 1.0 does not
make, a ``shift`` model at TT, and synthesis that repeats from clone to
clone.
