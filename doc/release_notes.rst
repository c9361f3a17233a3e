Duxbury-PBC release notes
=========================

Release 1.0 is the first hand-off of ``duxbury_pbc`` to chip integration.
The block is the parameter-buffer primitive-block compressor of a tile-based
GPU, one flat ASAP7 hard macro at 800 MHz with a 400 MHz AXI4-Lite register
port, 14 SRAMs and full scan in eight chains. It is timed under AEC-Q100
Grade 1 settings with aging applied.

The release has not been made. It needs a release run, a ``make signoff``
from a clean checkout whose sign-off passes under the release bars with
nothing open. No release run exists yet. The figures below are those of
run ``ring_8``, the layout of the present RTL (commit b6c0950) through the
routed ECO and its hold step, whose ``make signoff`` at commit 56562ad
ended ``SIGNOFF OPEN``: the transition limit is open. ``ring_8`` took its
stages up to the first detailed route from an earlier trial's build
folder, whose stage signatures match the present tree's, so it is not a
run from a clean checkout. The release run replaces its figures.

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

The figure column holds run ``ring_8``'s figures, to be replaced by the
release run's. The status
is each figure against the target.

==============================  ===================  ==========================  ==========
target                          limit                ring_8 (b6c0950)            status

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
instances                       about 48,000         131,126 placed              missed
SLVT share                      at most 25%          5.5%                        met
scan chains balanced            within 10%           2,470 to 2,473              met
scan shift, final netlist       all chains           8 of 8                      met
reset, four-state, netlist      no unknown           pass                        met
setup slack, SS                 at least 0           +11.3 ps                    met
hold slack, FF                  at least 0           +0.025 ps                   met
slack, every mode and corner    at least 0           36 of 36                    met
register clock pins, TT         40 ps                pass                        met
clock skew, SS                  80 ps                70.1 ps                     met
clock insertion, SS             420 ps               428.3 ps                    missed
clock slew at tree pins, SS     40 ps                144.6 ps, 133 over          missed
clock wire on M6 and M7         at least 90%         84.6%                       missed
data and clock slew, SS         80 ps                144.6 ps, 27 pins over      missed
detailed routing violations     none                 0                           met
grid, LVS, DRC, routing rules   pass                 pass                        met
power, TT workload              measured             98.6 mW                     pass
static IR drop                  2% on each rail      1.41%                       met
timing models against layout    5 ps or 2%           none of 6,464 checks off    met
committed views rebuilt         equal                equal (built by the same    open
                                                     run)
sign-off                        SIGNOFF PASS         SIGNOFF OPEN                open
==============================  ===================  ==========================  ==========

The figures are sign-off's, except the SLVT share, the
chain balance and the clock tree figures, which are the project's checks on
the final database, and the scan shift and four-state reset simulations of
the final netlist, and the model check (``scripts/model_check.py``, as ``make
model-check`` runs it) of the five timing models against the flat timing of
the same layout. The committed views were
built by ``ring_8`` itself, so sign-off compared them with themselves.

Listed misses
-------------

These items are open in the sign-off record. Each gives the figure of run
``ring_8`` and the reason.

==========================  ==================================  ==================================
miss                        ring_8                              reason
==========================  ==================================  ==================================
transition limit            27 pins over 80 ps at SS in both    16 are on ``clk_core``'s east
                            modes, 20 at TT, 17 at FF; worst    branch line, where one ``BUFx24``
                            144.6 ps at SS                      drives 15 loads over 100 um; the
                                                                mend is a repeater in the line,
                                                                from the clock tree stage. 11 are
                                                                data pins up to 130.4 ps that the
                                                                routed ECO's new detailed route
                                                                left over the limit, with drivers
                                                                already of the super-low flavour.
clock tree slew             133 pins over 40 ps at SS, 55 at    The same branch line, and the
                            FF, worst 144.6 ps at SS            100 um pieces of the express and
                                                                branch lines at their ends.
clock insertion, SS         ``clk_core`` 428.3 ps against 420   Not analysed yet; the RTL before
                            at ``u_block_writer.acc_data``      the vertex ring met it in
                                                                ``eco_14`` (417.8 ps).
clock wire on M6 and M7     84.6% of 13,076 um                  The drops from the ribs to the
                                                                leaf drivers' and gates' pins run
                                                                on M2 to M5.
fishbone structure          the wide rule on the express and    On the trunk segments and ribs the
                            branch lines alone                  rule left the global route with
                                                                overflow.
instances                   105,065 at synthesis, 131,126       The function at the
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
                                       again after its repairs (3 h 56 min in
                                       ``ring_8`` at 14 threads, with its hold
                                       step's two rounds), and hold at FF is
                                       met by 0.025 ps: the hold step ends once
                                       no endpoint is under 0 ps.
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
