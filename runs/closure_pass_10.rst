Closure pass 10
===============

This pass answers two faults found in commit 14cf9d6, whose RTL is that of
b6c0950. A clean ``make signoff`` from an empty build folder, run on two
machines with the same result, failed on hold at FF in both modes, the only
failures outside ``signoff/pending``. And a one-line fault in the intake
passed every bench run although it changes the block's ports. The RTL is
unchanged. No full layout was run in this pass. The flow's new hold step ran to
the end on a small routed block, and on the full block in a trial that was
stopped in its detailed route.

Hold at FF after the routed ECO
-------------------------------

The sign-off lines of that run::

    duxbury_pbc:slack:hold/func/FF: -0.003135 ns (at least 0), u_block_assembler.in_box[0]$_DFFE_PP_/QN to u_block_assembler.box_q[2496]$_DFF_P_/D; 3 of 41771 endpoints miss, by 0.005835 ns in all
    duxbury_pbc:slack:hold/shift/FF: -0.003135 ns (at least 0), u_block_assembler.in_box[0]$_DFFE_PP_/QN to u_block_assembler.box_q[2496]$_DFF_P_/D; 3 of 41773 endpoints miss, by 0.005835 ns in all

Only these lines of the run are on record here. The routed ECO mends hold
with delay buffers on the first routed wires, at a margin of 8 ps, and then
routes the whole block again, with the slew repair of the global-route
stage on its new global routes in between. Every wire changes, so a path
that the buffers had brought to a few picoseconds can end below zero. The
last pass after the new route reverted the threshold swaps that cost hold
and only reported what was left, which then reached sign-off. In run
``eco_14`` that report read +1.1 ps at FF, as sign-off did, so the flow's
figure matches sign-off's and the miss is a gap in the flow, not in its
timing.

The ECO now ends with a step of its own (``flow/eco_fix_hold.tcl``,
procedures in ``flow/hold_buffers.tcl``). It times hold at FF on the
extracted final wires with the test inputs free, which covers the shift
paths too. If an endpoint misses, it opens to ``repair_timing -hold``
(margin 4 ps) only the nets of the failing paths, less those of the paths
with under 30 ps of setup slack at SS that the last swap pass lists. An
endpoint that the repair leaves gets a delay buffer at its pin. The new
cells are legalized with every other cell locked, and the nets of the new
cells lose their wires and get guides over their pins' gcells where their
old guides do not reach (``flow/eco_guides.tcl``, the guide check of the
earlier incremental ECO). The detailed route
(``flow/eco_fix_hold_dr.tcl``) then runs with the guides of every other net
cleared. The round is extracted and checked again, up to three rounds. A
route that leaves a violation drops the round, and the miss goes to
sign-off as before.

Trials on the small routed block of ``tests/hold_fix`` (three flop pairs,
capture clocks six, two and one buffer late) set three of these choices:

=====================================  ==========================================
trial                                  result
=====================================  ==========================================
detailed route with every guide kept   every net of the block routed again
                                       (the unmarked nets' DEF routing changed)
guides of unmarked nets cleared        only the marked nets routed, every other
                                       wire as before
HB delay cells free, SPEF read         ``repair_timing -hold`` added nothing
                                       (RSZ-0064); with the flow's dont-use
                                       list it added ``BUFx2`` cells
repair to +4.1 ps, one pair, margin 4  -1.6 ps once extracted, met by the second
                                       round (+8.0 ps)
=====================================  ==========================================

``make hold-fix-test`` (in ``make ci``, under a minute) on the final
scripts, at a test margin of 8 ps so that the pair that meets hold by 5.3 ps
lies under it::

    pass: the routed block misses hold and the check stops: worst -43.2 ps
    pass: repair: round 1: added: hold1 hold2 hold3 hold4 hold5 hold6, 8 nets rerouted, every other wire kept; met, worst 3.9 ps
    pass: tight: round 1: added: hold1 hold_fix_02 hold_fix_03 hold_fix_04 hold_fix_05 hold_fix_06 hold_fix_07, 9 nets rerouted, every other wire kept; met, worst 4.4 ps
    pass: lost: round 1: added: hold1 hold2 hold3 hold4 hold5 hold6, 9 nets rerouted, every other wire kept; met, worst 3.9 ps

With every net open to the repair (a copy of the procedures with the
dont-touch step removed), the test stopped on ``f4, which meets hold, got a
delay buffer``. With the step that takes up nets without a wire removed, the
``lost`` case stopped on ``unmarked nets rerouted: q2``. ``make eco-guides-test`` passed its four
cases on the guide check moved into ``flow/eco_guides.tcl``. The Makefile's
rounds, the retry after DRT-1231 and the dropped round were run with a
stand-in for openroad, which showed the order of the sessions and logs.

Trial ``hold_trial_1`` (a build folder of its own, not committed) ran the
step on the full block as far as time allowed. ``make global_route`` of the
present tree (12 threads, 19:22 to 21:13) gave every figure of ``ring_6``
(-112.6 ps and -3,738.3 ps at SS after the repair). A detailed route cut to
five passes (14 threads) left 1,145 violations (91,623 after the first
pass, as in ``ring_6``). The ECO's extraction and swap pass then took setup
from -124.9 to -7.4 ps (1,029 setup and 169 slew swaps, 169 setup-critical
nets). Their database and parasitics stood in for the final wires. The
hold step's first round, on the scripts before the step that takes up nets
without a wire::

    eco fix hold round 1: worst hold slack at FF -6.4 ps, 11 endpoints under 0 ps
    hold buffers: 11 endpoints under 0 ps, 76 nets of their paths open to the repair
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco fix hold round 1: 14 delay buffers, worst 0.1 ps before their routes
    eco route: 27 nets to reroute without guides over every pin given guides over their pins' gcells on M1 to M4: ...
    hold buffers: 14 cells placed, 28 nets to reroute, 0 routed wires removed

The failing endpoints were the frame controller's configuration registers
(``u_frame_ctrl.cfg_block_size[28]`` the worst), and the session took two
minutes. Its detailed route spent about ten minutes of each attempt on pin
access. The first attempt stopped on DRT-1231 at the scan enable pin of
``u_vertex_window.buf_record[1][54]``, an untouched flop, and the second on
that of ``u_axi_master.m_axi_wdata[61]``, each after about 18 minutes. The
third, with both nets also rerouted, passed the point where they had
stopped, and its violation count went 1,282 and 1,164 after its first two
passes, against the 1,145 that the short route had left. It was stopped
there, at 23:48, to land. Because the short route's violations remain in the
count, the trial cannot tell whether the marked nets routed clean. After it,
the Makefile allows six attempts instead of four.

Not done: no run has taken the step to the end at full size. The earlier incremental ECO
also cleared the other nets' guides and did not converge with 311 rerouted
nets on ``clean_12`` (record *Closure pass 5*); the hold step reroutes a
few short nets beside their endpoints. The two hold items stand in
``signoff/pending`` with the figures above until a clean ``make signoff``
shows them met.

The intake's release of a held write
------------------------------------

The fault, at ``rtl/pbc_intake.sv`` line 313::

    design: strip_hold <= vq_valid[0] & v_conflict & ((tq_valid[0] & (|tq_wait[0])) | vq_valid[D-1]);
    fault:  strip_hold <= vq_valid[0] & v_conflict & ((tq_valid[0] & (|tq_wait[0])) | vq_valid[D-0]);

``vq_valid`` has D = 3 bits, so the fault reads one past the vertex skid.
Sign-off's Verilator build gives such a bit a random value fixed by the
simulator's seed (``--x-assign unique``, ``+verilator+seed+N``; the table
below used sign-off's build options with the seed changed). At sign-off's seed it reads 1, and the builder then
emits early whenever a held write heads the vertex skid. Where it reads 0
(seeds 4, 6, 7 and 8 of 1 to 8), the builder never emits for a full vertex
intake, and a culler that waits for its vertices before it sends the
triangle that needs them stalls until the idle drain. No bench frame had a
held write with the intake full and no triangle offered, or a held write
with neither, so every run passed on the fault.

The strip run (``+test=strip``) now ends with both cases, also runnable alone
as ``+test=reuse``. Sign-off allows twelve bench runs, and the bench has
twelve. In five frames a short strip waits in the builder, a slot that one
of its triangles names is written again, and three or four new vertices
follow, and the culler offers the triangle that needs them only once they
are in. With ``DRAIN_IDLE`` at 4,096, every vertex must be accepted within
64 cycles, and each frame must decode with the new record. In a sixth frame
two triangles X and Y wait, Y's first slot is written again, and Z, which
names no held slot and continues X's strip, comes 100 cycles after Y. The
specification's strip order then emits X as a restart, Z as a strip step
and Y as a restart, so ``RESTARTS`` must read 2 and the block must hold X,
Z, Y.

======================================  ========================================
RTL                                     result
======================================  ========================================
design, seeds 1 to 8                    ``+test=reuse`` passes, every frame
                                        fills the intake, longest vertex wait
                                        21 cycles
fault, seeds 1 (sign-off's), 2, 3, 5    ``RESTARTS`` 3, order X Y Z
fault, seeds 4, 6, 7, 8                 ``vtx_ready`` low 4,105 cycles and more
                                        against a vertex, bound 64
======================================  ========================================

Sign-off's bench on a copy of the tree with only line 313 changed::

    FAIL  bench        15 of 16 items passed, 45 s
            fail run/test=strip: BENCH FAIL, after: ERROR cycle 22898: held write alone: RESTARTS: register 04c reads 00000003, expected 00000002

On the design, sign-off's function checks passed (bench 16 of 16, coverage,
mutants 29 of 30 and 17 of 20 with the survivors 0, 101, 102 and 105 as
before). The strip run grows from 18,400 to 22,928 cycles.

The sixth frame checks against the specification, not the model. The
Python model emits whenever a write is held and any triangle arrives, the
rule before b6c0950, and for this traffic gives three restarts and marks the
case as a held-write hazard. The model's release rule is listed as a
weakness in the README. It was not changed in this pass.
