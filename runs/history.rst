Run history
===========

The status of the project before run ``clean_9``, as the README gave it at
commit a5b9c8c.

The fifth clean pass (``runs/clean_pass_5.rst``) ran ``make signoff`` from a
clean checkout of commit a95c36a through GDS and the timing views, then the
sign-off run in both modes at SS, TT and FF and the project's checks from
the same build folder with the ``signoff`` recipe of commit 347b8fb (run
``clean_6``, 12 threads, 4 h 50 min). It is the first routed layout with the
fishbone clock tree of the physical plan. Detailed routing closed in nine
iterations (1 h 38 min, against 29 and 3 h 6 min for ``clean_5``), timing
passed at every mode and corner (setup +12.8 ps at SS, hold +3.2 ps at FF),
and equivalence, the RTL comparison, the gate-level bench (20 of 20), power
(94.3 mW), IR drop, DRC, LVS and the register clock pins at TT passed. The
verdict is SIGNOFF FAIL on ``electrical`` alone: 8 data pins over the 80 ps
slew limit at SS (70 in ``clean_5``) and ``rst_core_n`` with no buffer at
its pin; ``clocks`` failed only on a pending row that had nothing left under
it, now removed. The project's clock report failed on insertion (428.8 ps
against 420), clock slew (626 tree pins over 40 ps) and the M6/M7 share
(67.3% against 90%); skew passed (58.2 ps).

After ``clean_6`` had started, trials on its placement changed the flow
(commits 3bbbda5 to 3efa007, none of it yet routed): each branch of the
fishbone has a driver of its own at the middle and the clock gates and rib
runs carry less (run ``slew_2``: latest register 383.8 ps and 74 tree pins
over 40 ps at global route, against 415.9 ps and 311), registers whose every
load is far away move halfway to their loads (run ``far_1``: setup after the
global-route repair -11.6 ps against -70.7 ps), and every switching input
gets a buffer at its pin. Together (run ``comb_1``) the first two ended at
-30.3 ps, since on that placement the express line took one more repeater to
the trunk's middle and the clock came about 30 ps later.

Since ``clean_6`` no clean run has reached the end (``clean_8`` was stopped
at global route). The closure pass
(``runs/closure_pass_1.rst``, flow of commits 6d8111b to de91251) changed the
fishbone and the repairs on clean_6's netlist, through global route (runs ``rows_1`` to ``share_1``) and
in one routed trial (``route_1``): the express line to the core's middle is
fixed by the placement stage from the outline and the pin, the trunks and
ribs keep clear of the supply straps, every leaf driver and clock gate stands
under its rib, and the runs of a rib side take five columns. On ``skel_1``'s
global routes the latest register arrived at 386.0 ps (clean_6 415.9 ps),
skew was 45.9 ps, 18 tree pins were over 40 ps (311) and the route guides put
81.3% of the non-leaf clock wire on M6 and M7 (75.3%). Its routed trial (``route_1``) converged far more slowly than
``clean_6`` (2,492 violations after eight passes, against 4) and was stopped.
The second closure pass (``runs/closure_pass_2.rst``, flow of commit
1f673dd) found its cause: after five passes 2,948 of 2,952 violations lay
within 20 um of the west edge, where the hold padding of the paths from
``clk_reg`` to ``clk_core`` in the register port (about 1,570 buffers)
filled the cells' rows, since ``clk_reg``'s root delay chain, balanced on
the mean insertion at SS, left ``clk_core`` 51.9 ps later there at SS and
71.7 ps at FF. ``clk_reg``'s root now runs out along the express line and
back, balanced at those paths (4.0 and 8.6 ps; 1,134 fewer hold buffers after
the tree). A clean run of commit 79d661c (``clean_8``) was stopped at global
route with 245 gcells over, 176 of them on M6 under the strap below the trunk
where 79 rib drivers had been legalized; the cells of the trunk's segment
nets are now fixed on rows clear of the straps before the legalization (run
``spread_1`` on ``clean_8``'s placement: 30 M6 and 97 M7 gcells over, the M7
ones in three busy rib columns; a busy rib side now takes two more columns,
run ``cols7_1``: 47 and 74, setup -0.6 ps after the global-route repair).
``spread_1`` routed in detail with 0 violations after 43 passes in 1 h 43 min
(run ``route_2``); its last slow passes were in the north-west corner, where
the north inputs' hold padding stands (open). On its routed wires, before any
ECO, the clock report gave 85.2% of the non-leaf clock wire on M6 and M7
(target 90%), latest register 409.5 ps (420), skew 56.7 ps (80) and 102 tree
pins over 40 ps (worst 77.9 ps on the east branch line's first piece); the
routed ECO's threshold swaps took setup at SS from -91.4 to +5.3 ps and left
hold at FF at -6.0 ps on the north inputs (``runs/clock_summary_route_2.txt``,
``runs/eco_route_2.txt``). No fill, views or sign-off were run on it. The
global-route repair and the routed ECO now step up the drivers of nets that
``repair_design`` leaves over the slew limit (clean_6's 141.2 ps net among
them), and the routed ECO can size, buffer and reroute the changed nets
alone (``runs/routed_eco.rst``). Synthesis and placement repeat byte for byte
from two clones at different paths at a fixed thread count (commit ddc1ee4,
``runs/repeatable_synthesis.rst``). The views for integration are
built by ``make views`` and checked by ``make model-check``, and the LEF, the
five timing models and the constraints are committed under ``views/`` from
clean_6's layout. The five surviving mutants are proved equivalent under
stated guarantees of the neighbouring units (commit fc52403,
``runs/mutants.rst``).

Earlier passes: the routed pass (run ``final_2``, ``runs/routed_pass.rst``);
the closure pass (run ``clean_1``, ``runs/closure_pass.rst``); the clean
passes ``clean_2`` to ``clean_5`` (``runs/clean_pass.rst`` to
``runs/clean_pass_4.rst``); the fishbone trials (``runs/fishbone_trial.rst``).

