Duxbury-PBC release notes
=========================

Release 1.0 is the first hand-off of ``duxbury_pbc`` to chip integration.
The block is the parameter-buffer primitive-block compressor of a tile-based
GPU, one flat ASAP7 hard macro at 800 MHz with a 400 MHz AXI4-Lite register
port, 14 SRAMs and full scan in eight chains. It is timed under AEC-Q100
Grade 1 settings with aging applied.

The release has not been made. It needs a release run, a ``make signoff``
from a clean checkout whose sign-off passes under the release bars with
nothing open. No release run exists yet. The layout figures below are those
of run ``eco_14``, the last layout to reach sign-off (``SIGNOFF OPEN``: the
transition limit is open), whose RTL is that of commit d889852, before the
vertex ring of 58d113d. The bench figures are the present RTL's, from
sign-off's function checks at commit fc5b413 (RTL b6c0950), the same on
the bench of commit c1ee727.
The release run replaces them all. ``eco_14`` began from the routed
database of run ``clean_12`` and is not a run from a clean checkout. Its
netlist still pays a restart twice when a block holds more restarts than
the blocks after it, and stops the strip behind a vertex write held for its
slot's last reader; the present RTL mends both and has no final layout on
record (run ``ring_6`` was stopped in its ECO). A clean ``make signoff`` of
commit 14cf9d6, with the present RTL, failed on hold at FF by 3.1 ps on
three endpoints in both modes, which the routed ECO now mends on its final
wires; that step has not run to the end at full size.

Content
-------

=========================  ====================================================
item                       content
=========================  ====================================================
RTL                        frozen at commit 22f25da, with the changes since
                           listed in the Duxbury-PBC specification, section
                           RTL freeze; present RTL b6c0950
committed views            abstract LEF, timing models for ``func`` at SS, TT
                           and FF and for ``shift`` at SS and FF, and the
                           constraints of each model's mode and corner
built views                the final netlists, the parasitics of the three
                           corners and the GDS, from ``make views``
documents                  Duxbury-PBC specification, interface, integration
                           notes, physical plan, design review and these
                           release notes
reference model            the Python model with 199 tests and eleven
                           fixed-timing image cases
bench                      the self-checking bench with sixteen sign-off runs,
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

The figure column holds the present RTL's bench figures and run
``eco_14``'s layout figures, to be replaced by the release run's. The status
is each figure against the target.

==============================  ===================  ==========================  ==========
target                          limit                b6c0950 bench, eco_14       status
                                                     layout
==============================  ===================  ==========================  ==========
strip rate, cycles a triangle   at most 1.0          1.0000                      met
restart rate                    at most 3.0          2.9917                      met
restart inside a strip, extra   at most 2.0          1.9506, worst of three      met
cycles                                               strips
bank conflict, extra cycles     at most 2.0          0.9896                      met
held slot writes along a        at most 2            0                           met
strip, cycles of ``tri_ready``
low
32-bit write-out envelope       at most 1.0          1.0000                      met
footprint-bound strip           at most 1.5          1.4234                      met
bench runs on RTL               all pass             16 of 16                    met
bench on the netlists           all pass             24 of 24                    met
equivalence with synthesis      pass                 pass                        met
comparison with the RTL         pass                 pass                        met
line and branch coverage        90%                  99.7%, 99.0%                met
mutants caught (all, control)   85%, 70%             96.7%, 85.0%                met
die area                        at most 35,961 um2   35,960.2 um2                met
instances                       about 48,000         127,263 placed              missed
SLVT share                      at most 25%          5.5%                        met
scan chains balanced            within 10%           2,483 to 2,486              met
scan shift, final netlist       all chains           8 of 8                      met
reset, four-state, netlist      no unknown           pass                        met
setup slack, SS                 at least 0           +5.5 ps                     met
hold slack, FF                  at least 0           +1.1 ps                     met
slack, every mode and corner    at least 0           36 of 36                    met
register clock pins, TT         40 ps                34.1 ps, none over          met
clock skew, SS                  80 ps                63.5 ps                     met
clock insertion, SS             420 ps               417.8 ps                    met
clock slew at tree pins, SS     40 ps                106.1 ps, 76 over           missed
clock wire on M6 and M7         at least 90%         85.6%                       missed
data and clock slew, SS         80 ps                106.1 ps, 23 pins over      missed
detailed routing violations     none                 0                           met
grid, LVS, DRC, routing rules   pass                 pass                        met
power, TT workload              measured             96.1 mW                     pass
static IR drop                  2% on each rail      1.40%                       met
timing models against layout    5 ps or 2%           none of 6,468 checks off    met
committed views rebuilt         equal                equal (built by the same    open
                                                     run)
sign-off                        SIGNOFF PASS         SIGNOFF OPEN                open
==============================  ===================  ==========================  ==========

The figures are sign-off's, except the instance count, the SLVT share, the
chain balance and the clock tree figures, which are the project's checks on
the final database, and the scan shift and four-state reset simulations of
the final netlist, and the model check (``scripts/model_check.py``, as ``make
model-check`` runs it) of the five timing models against the flat timing of
the same layout. The committed views were built
by ``eco_14`` itself, so sign-off compared them with themselves.

Listed misses
-------------

These items are open in the sign-off record. Each gives the figure of run
``eco_14`` and the reason.

==========================  ==================================  ==================================
miss                        eco_14                              reason
==========================  ==================================  ==================================
transition limit            23 pins over 80 ps at SS in both    13 are on ``clk_core``'s east
                            modes, 12 at TT and FF; worst       branch line, where one ``BUFx24``
                            106.1 ps                            drives 15 loads over 100 um; the
                                                                mend is a repeater in the line,
                                                                from the clock tree stage. 10 are
                                                                data pins up to 98.7 ps that the
                                                                routed ECO's new detailed route
                                                                left over the limit, with drivers
                                                                already of the super-low flavour.
clock tree slew             76 pins over 40 ps at SS, 38 at     The same branch line, and the
                            FF, worst 106.1 ps                  100 um pieces of the express and
                                                                branch lines at their ends.
clock wire on M6 and M7     85.6% of 10,535 um                  The drops from the ribs to the
                                                                leaf drivers' and gates' pins run
                                                                on M2 to M5.
fishbone structure          the wide rule on the express and    On the trunk segments and ribs the
                            branch lines alone                  rule left the global route with
                                                                overflow.
instances                   103,593 at synthesis, 127,263       The function at the
                            placed, about 48,000 required       specification's sizes takes about
                                                                twice the plan's cells; no cut of
                                                                function is made to meet it.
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
ECO on the routed database             The routed ECO routes the whole block
                                       again after its repairs (about 50 minutes
                                       at 14 threads). In ``eco_14`` its hold
                                       check after that route reverted threshold
                                       swaps but added no cell, and hold at FF
                                       is met by 1.1 ps. The ECO now ends with
                                       delay buffers for the hold misses of the
                                       final wires, not yet run to the end at
                                       full size.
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

Later releases
--------------

A later release would close the clock targets of the physical plan, the
tree slew and the share of M6 and M7 with the wide rule over the trunk and
ribs, and a repeater in each long piece of the express and branch lines. It
would also add the analyses that release 1.0 does not make, a ``shift``
model at TT.
