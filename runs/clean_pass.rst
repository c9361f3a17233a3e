Clean pass
==========

This pass started ``make signoff`` once from a fresh clone with an empty
build folder (run ``clean_2``, the flow of commit c720dfa) and, beside it,
traced the open electrical and clock-pin misses of run ``clean_1`` to their
causes and changed the flow for them (commit ab729bd). ``clean_2`` did not
reach sign-off: it was stopped in detailed routing (below). The trials ran on
the databases of ``clean_1`` and ``clean_2`` in scratch folders at 2 to 4
threads; none of them is part of ``clean_2``.

Run ``clean_2``
---------------

``make signoff NUM_THREADS=12`` ran in a fresh clone of commit c720dfa beside
the project checkout, with its build folder a link to an empty folder. It
ran synthesis, floorplan, placement, the clock tree, hold and setup repair
and the global-route stage without a stop, in 1 h 7 min. At global route,
with its parasitics in functional mode: setup -3.0 ps at SS (TNS -7.4 ps),
hold +29.0 ps at SS and +8.8 ps at FF, 1,275 pins and nets over the slew and
fanout limits at SS with the test inputs free, no overflow.

Detailed routing then converged slowly. Violations after iterations 0 to 14:
71,213, 16,451, 14,053, 2,173, 1,161, 818, 728, 649, 628, 561, 405, 346, 347,
347 and 307. Iterations 11 to 14 took 9.5 to 11.5 minutes each, most of it
in one region whose workers ran for about seven minutes each time. The left
violations were shorts, end-of-line keep-out and spacing on M2 to M4, with a
few via spacing errors on V3 and V4. In ``clean_1`` the same flow had 98
after iteration 11 and none after 33 iterations in 1 h 37 min. After 2 h 27
min of routing the run was stopped: at that pace routing, the ECO, finish,
views, sign-off and the project checks (about 90 minutes after routing)
could not end within the session. The twelve cores went to the detailed
routing of the new flow's database instead (run ``route_new_1``, below).

The synthesized netlists of ``clean_1`` and ``clean_2`` differ, with the
same RTL and scripts and the same cell counts: synthesis numbered some
internal cells differently (for example the flop inputs
``u_block_assembler.cell_6383`` and ``cell_6382``), so the two runs placed
and routed different netlists. Why Yosys and ABC did not repeat was not
traced. This is listed as a weakness: a rerun from the same commit is not
bit-identical, so a figure holds for its run only.

The new flow to global route (run ``grt_new_1``)
------------------------------------------------

With the flow of commit ab729bd, ``make global_route`` at 3 threads in a
fresh clone started from the placement of ``clean_2`` (synthesis to placement
taken from its build folder under matching content stamps; their scripts are
unchanged) and ran the clock tree, hold, setup and the three global-route
sessions. The tree step moved 7 registers to a nearer leaf buffer and split
the 26-load net. Both global routes had no overflow (1,182,032 um of wire,
against 1,183,501 um in ``clean_2``). Figures with global-route parasitics
in functional mode, violators counted with the test inputs free:

======================  ===========  ===========
figure                  ``clean_2``  new flow
======================  ===========  ===========
setup SS (TNS)          -3.0 (-7.4)  -7.1 (-22.9)
hold SS                 +29.0 ps     +32.8 ps
hold FF                 +8.8 ps      +10.5 ps
slew and fanout, SS     1,275        14
======================  ===========  ===========

The 14 are the write master's four ``m_axi_awlen`` outputs (122 to 147 ps,
inverters driving the south-edge pins), one ``AO21x1`` net of the block
writer with 12.5 fF of wire (170 ps), which the repair left in every trial,
and hold-buffer inputs of the register file (84 to 93 ps).

Detailed routing of this database (run ``route_new_1``, 12 threads, started
when ``clean_2`` was stopped, with sign-off checks and simulations of other
runs beside it) converged faster than that of ``clean_2`` on the same
placement. Violations after iterations 0 to 20: 79,524, 18,598, 15,467,
1,899, 838, 513, 312, 234, 201, 161, 99, 89, 81, 51, 16, 5, 5, 11, 4, 4 and 4,
after 2 h 5 min. The run was still routing when the session ended, so its
ECO, finish, views and sign-off were not reached in this pass.

The ECO fix through sign-off (run ``eco_fix_1``)
------------------------------------------------

Sign-off's routing, DRC and LVS checks of ``clean_1`` had failed on the
wires that its ECO saved after extraction. The fixed ECO (commit 82b9e44)
had been rerun on the same routed database with the finish stage and the
timing views after it, and its DEF kept all 213,421 patch shapes. That DEF
was now streamed to GDS with the flow's own commands, and
``signoff run --only routing,drc,lvs`` ran on it at 3 threads with an output
folder of its own (``runs/signoff_eco_fix_1.txt``). All three passed every
item but one, and that one was the pending row of each, under which nothing
failed any more: routing 6 of 7 items (1,376 s), LVS 7 of 8 (345 s), DRC 3
of 4 on 76 of the 378 windows (2,791 s; 46,147 markers in the 16 rules that
stock blocks also break, which sign-off does not judge). The three rows are
removed from ``signoff/pending``.

The project's clock report of ``eco_fix_1`` (``runs/clock_report_eco_fix_1.rpt``)
was run on its final database with its extracted parasitics at 3 threads;
that of ``clean_1`` itself had not ended before its session did. Insertion
delay at SS: ``clk_core`` 484.6 to 555.2 ps (latest at the wide leaf above),
``clk_reg`` 483.0 to 502.8 ps, skew 72.2 ps over both clocks (target 80, met)
and 70.6 ps on ``clk_core``; 179 clock pins over 40 ps at SS (worst 112.3 ps)
and 86 at FF; 72.2% of the 12,613 um of non-leaf clock wire on M6 and M7
(target 90%). Worst derated slack: setup +16.6 ps at SS, hold +3.3 ps at FF
and +22.1 ps at SS in functional mode. The report fails on insertion, slew,
the wire share and the shift-mode sinks behind clock gates, which OpenSTA
gives no rising edge. On the final netlist of ``eco_fix_1`` the project's
scan shift simulation passed (8 chains of 2,294 to 2,297 elements, 18,365
flops, each pattern out after its length with the expected inversions) and
so did the four-state reset simulation (every control output known from the
end of the minimum resets on).

Data slew of run ``clean_1`` (run ``slew_trace_1``)
---------------------------------------------------

With the extracted parasitics of ``clean_1`` at SS in functional mode,
2,813 pins on 757 nets were over the 80 ps limit. By driver, 880 of the pins
were on nets of ``SDFHx1`` outputs, 554 of ``INVx1``, 412 of ``BUFx6f`` and the
rest of small logic cells. 447 pins on 54 nets were on the leaves of the scan
enable and high-fanout trees (``BUFx6f`` with 19 or 20 loads); 87 nets had a
hold buffer as driver or load. Two causes were found in the flow:

* The slow-corner repair at global route ran ``repair_design`` under the case
  analysis of functional mode, where the scan and test enable trees are
  constant, so it left them; sign-off judges their transition all the same.
* That repair times every net from one fixed set of global-route parasitics,
  in which the nets of the buffers it inserts have no wire, and the routed
  wires come out longer than the global routes: 1,218 pins were over at
  global route and 2,813 after routing.

Global-route repair (runs ``grt_slew_2`` to ``grt_slew_4``)
-----------------------------------------------------------

All three trials start from the global routes of ``clean_1``. Figures are at
global route with its parasitics at SS and FF in functional mode; violators
are the pins over the slew limit and the nets over the fanout limit at SS,
counted with the test inputs free.

=========================================  =========  =========  =========  =========
sessions                                   setup SS   hold SS    hold FF    violators
=========================================  =========  =========  =========  =========
``clean_1``: FF hold, SS repair            -11.3 ps   +28.1 ps   +5.3 ps    1,218
``grt_slew_2``: FF hold, new SS repair     -12.2 ps   +30.7 ps   +2.8 ps    36
``grt_slew_3``: new SS repair, FF hold     -40.4 ps   +35.0 ps   +14.5 ps   93
``grt_slew_4``: as 2, FF hold again        -12.2 ps   +30.7 ps   +10.6 ps   36
=========================================  =========  =========  =========  =========

The new slow-corner session repairs slew with the test inputs free and a
15% margin (target 68 ps), then again from the global routes of its own
buffers. Its first round found 3,046 violations (602 in ``clean_1``), resized
2,030 cells and inserted 2,484 buffers on 1,480 nets; the second found 128
and inserted 157 buffers on 101 nets. Its resized cells took fast-corner hold
from +5.3 to +2.8 ps. With the fast-corner session moved after it
(``grt_slew_3``), its 2,362 hold buffers cost 28 ps of setup. A second
fast-corner session at a 10 ps margin after the slow-corner one
(``grt_slew_4``) added 13 buffers for 14 endpoints and kept setup. The flow
now runs ``grt_slew_4``'s sequence. Of the 36 violators left, four are the
clock pins of the wide leaf below and one the 26-load clock net, both mended
at the clock tree since (next section); the others are the write master's
``m_axi_awlen`` outputs, one ``AO21x1`` net of the block writer, hold buffer
inputs in the register file and the gated tree's long nets above the leaves.

Clock leaves (run ``cts_leaf_1``)
---------------------------------

The 14 register clock pins over 40 ps at TT in ``clean_1`` (worst 109.4 ps)
were all on one leaf, ``clknet_leaf_115_clk_core_regs``, whose 16 registers
stood 75 um apart (four of the block assembler's at x = 120 um, twelve of the
block writer's near x = 190 um) on a ``BUFx24``. The 26-load net of the
fanout check was the builder's ``clknet_6_21__leaf_clk_core_regs`` with 26
leaf buffers. Of 1,586 register leaves of ``clean_1``, three spanned more than
50 um.

A first trial split each leaf wider than 50 um in two; it only moved the long
wire into the net above (96.5 um there), and the latest ``clk_core`` arrival
rose from 514.3 to 526.1 ps. The tree step now moves each register more than
30 um from its leaf buffer to the nearest other leaf buffer within 20 um with
fewer than 20 loads (22 registers moved), and splits a clock net of more than
24 loads in two. The clock report on the tree-only database of the same
placement (placement parasitics):

=====================================  ===========  ===========  ===========
figure, SS func                        flow tree    new steps    target
=====================================  ===========  ===========  ===========
``clk_core`` arrivals                  471.5-514.3  470.9-514.3  420
skew over both clocks                  46.7 ps      46.7 ps      80 ps
tree pins over 40 ps (SS, FF)          128, 45      101, 20      none
worst setup at the tree stage          +5.1 ps      +5.1 ps      0
=====================================  ===========  ===========  ===========

The pins still over 40 ps are the inputs of the gated tree's leaf buffers on
the builder's long nets above them (the worst, ``clknet_2_3_0_clk_core``,
has its ``BUFx24`` 60 to 100 um from its nine loads).

Slew ECO (run ``eco_slew_1``)
-----------------------------

On the routed database of ``clean_1``, with its parasitics extracted in a
session of their own, the ECO made the same 588 setup swaps (-45.9 to
+16.6 ps) and then swapped the driver of each net with a pin over its limit
to the super-low flavour, with the test inputs free: 752 drivers in the first
round (2,813 pins over), one in the second (386), none in the third (383
left). Setup became +17.3 ps and SS hold stayed +22.1 ps. The new fast-corner
session checked the 1,341 swapped cells: none had a pin under 2 ps of hold
slack, and the worst hold stayed +3.3 ps. At a 10 ps margin, tried once, it
returned 25 cells to the low flavour; given a list with one name that is not
in the design, it stopped with an error.

One trial session stopped after saving its database, on a fragment of its
own last line (``invalid command name "1_repair_slow"``); its script had been
edited during the run, and the steps run again from the saved database
passed, so the edit is the likely cause: OpenROAD appears to read a script as
it runs it. Scripts are not edited while a run reads them.
