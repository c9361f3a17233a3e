Duxbury-PBC design review
=========================

The design review examined the specification, the interface and the physical
plan of ``duxbury_pbc`` for cases that break the block. Each finding below
gives the failing case, its severity, the fix that the design carries, or the
reason for none, and the test or run that covers the case. The tables say what
covers each case. Results are reported with the runs.

========  ==========================================================
severity  meaning
========  ==========================================================
high      wrong memory image, lost or repeated data, deadlock, or a
          failure that sign-off would not see
medium    rate or margin below its target, or a layout limit exceeded
low       a limit of the architecture, documented and bounded
========  ==========================================================

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strip runs across a block boundary. The new block's FIFO has been
       cleared, so the strip step cannot decode. Variants are a restart at
       127 vertices and a FIFO push or hit across the boundary.
     - high
     - The close is decided before any code is committed. The FIFO and its
       bypass are cleared at block start. The first triangle of each block is
       coded full with three new vertices. The edge records are kept in flops.
     - ``+test=review``, model unit tests, ``+test=image``
   * - R2
     - The edge is (11, 12) after T1 (10, 11, 12). Slot 11 is then reused,
       and T2 (11, 12, 13) decodes as B, C, D instead of X, C, D.
     - high
     - A vertex write to a slot of the edge clears the edge. Holding the write
       back instead can deadlock with an empty window.
     - ``+test=review``, ``+test=random +seed=1``,
       ``+test=random +seed=2``, model unit tests
   * - R3
     - Writing out a 64-triangle strip block from a single-port vertex buffer
       of two macros takes 80 to 115 cycles against 64.
     - medium
     - The write-out is budgeted in macro port cycles. The vertex section, the
       index section and the tile walk run in parallel into an output queue.
       The first five records of a block are held in header flops, which
       leaves one cycle for the hand-over between the buffers and two for
       restarts.
     - ``+test=workload``
   * - R4
     - A strip along one tile row closes its blocks on the 32-tile footprint
       after 32 triangles, and each block needs 45 beats.
     - low
     - None is possible on one 256-bit write port. The specification derives
       the envelope in which the strip rate holds and the bound beyond it.
     - ``+test=footprint``
   * - R5
     - A window bank conflict makes the strip rate depend on the parity of the
       distance between a vertex write and its read.
     - medium
     - Reads have priority. A write buffer of at least two entries drains into
       a free bank and answers reads of the slots it holds.
     - ``+test=workload``, the window-parity project test at even and odd W,
       ``+test=review``
   * - R6
     - A 1 x 32 column falls in one tail bank and reads one tile a cycle.
     - medium
     - Tile (x, y) lies in bank (x + y) mod 4. The walk reads the whole
       footprint first, four tails a cycle. Walks of consecutive blocks run
       one after the other in place of forwarding, so a second update of a
       tile reads the first one's write-back. The reads of a 2 x 16 box are
       scheduled by bank, because its walk order repeats a bank at each row
       change.
     - ``+test=footprint``, model unit tests
   * - R7
     - A register file gated by its write strobe stays X through reset, and
       ``irq`` with it. Valid bits behind clock gates do the same.
     - high
     - The synchronous reset is ORed into every clock gate's enable.
     - the four-state reset simulation, ``+test=resets``
   * - R8
     - One region stands at 86% local density while the west of the block is
       at 20%.
     - medium
     - Region widths come from the synthesized area at one density for all
       regions, the lowest at which the plan fits the core and no more than
       65% (60% in run ``clean_4``). The bounding-box store sits beside the
       tile list writer.
     - the floorplan check script, the placement run's density map, the count
       of cell area in 10 um squares at global route (runs ``density_1``,
       ``dens_1``)
   * - R9
     - A registered ``m_axi_wready`` either sends a beat twice or halves the
       write rate.
     - high
     - The readies drive the output registers' enables in the same cycle,
       within a 595 ps budget. The W pins lie together under the write master.
     - ``+test=review``, ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - R10
     - The clock pin of an R0 or MY macro lies 41 um from any cell, which
       gives a 70 ps clock transition against 40 ps.
     - medium
     - MX and R180 bring the clock, enable and address pins to the channel
       mouth. Each SRAM clock has its own buffer within 15 um of the pin,
       fed from the net above the nearest register leaf.
     - the clock report script (slew at every pin of the tree), the
       floorplan check script on the final database (each SRAM's buffer and
       its distance). Run *final_2* (routed parasitics, SS): 26.3 to 28.6 ps
       at the 14 memory clock pins, each behind a ``BUFx12f``; the floorplan
       check passes. The inputs of those buffers reach 43.6 ps, which the
       clock report lists with the other tree pins over 40 ps. Run
       *clean_6* (the fishbone, routed parasitics, SS): 27.0 to 29.0 ps at
       the 14 memory clock pins, each buffer 4.0 to 5.1 um from its pin.
   * - R11
     - Five mutants of sign-off's fixed draw survived the bench: a header skip
       of a block that does not fit, the last flag of tail dump beats, the
       tile walk's row limit, four terms of the block writer's idle flag and
       the coder's edge record enable.
     - low
     - None in the RTL. Four of them change a register only in cycles where
       the design does not read it, so no test can show them at the ports,
       and they are proved equivalent at their units under stated guarantees
       of the neighbouring units. The idle flag's proof needs two that rest
       on the frame controller's code and the specification's largest block,
       not on a proof: the abort one cycle after a region error, and a code
       stream under 2,048 bits. The last flag of tail dump beats (mutant 4)
       changes the image once a block beat waits in the write master's skid
       register as the dump begins, which a slave that stops AW or W before
       the dump brings about.
     - ``make proofs`` (record *Mutant survivors*); ``+test=image`` (held
       fabric frames) catches mutant 4; sign-off's mutants check (29 of 30,
       17 of 20)

Second review
-------------

A second review of the plan added five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A vertex held back for slot reuse lets a later triangle be coded with
       the old record, or deadlocks if the triangle waits for it.
     - high
     - A vertex is held only for triangles transferred before it. Later
       triangles wait at the intake until the write has entered the window.
     - ``+test=review``
   * - S2
     - A triangle not yet accepted loses its vertex to slot reuse.
     - high
     - The culler offers a new record for a slot only after all triangles
       naming the old record have transferred (*Duxbury-PBC interface*,
       section Culler streams).
     - ``+test=review``, with a triangle held at ``tri_ready`` low
   * - S3
     - No check applied the aging derates to the final layout.
     - high
     - The constraints apply aging by corner in every timing run, so the
       sign-off timing includes it.
     - the sign-off timing runs, with the worst derated slack reported per
       mode and corner
   * - S4
     - The skew between the two clock pins was unlimited.
     - high
     - A skew of 10 ps at each corner is assumed and added to the uncertainty
       between the clocks. The integration notes set it as a limit on the
       chip.
     - the sign-off timing runs, and chip timing against the limit in
       *Duxbury-PBC integration notes*, section Clocks
   * - S5
     - Triangles offered between FLUSH and the next START could join the wrong
       frame.
     - high
     - ``tri_ready`` stays low from FLUSH until the next START has cleared the
       tails. Every triangle transferred before then belongs to the flushed
       frame.
     - ``+test=commands``

Closure findings
----------------

The first routed layout with the fishbone (run ``clean_6``) left the classes
C1 to C9 between it and sign-off; the later clean runs ``clean_9`` and
``clean_10`` left C10 to C16, and ``clean_12`` with the runs ``eco_13`` and
``eco_14`` on its routed database left C21 and C22 (C17 to C20 are the
RTL and hand-off findings of that pass). Each row gives the cause found, the
fix the flow carries and the run that shows it. Rows C1 to C9 name trials on
``clean_6``'s netlist, through global route unless marked routed (records
*Closure pass*, *Routed ECO*, *Repeatable synthesis*); the clean runs are in
the records *Closure pass 3* to *Closure pass 6*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - 67.3% of the non-leaf clock wire on M6 and M7 against 90%: ribs on M7
       supply straps went down to M5, the south rib drivers stood under the
       M6 straps and their segments went down to M4, and legalization moved
       leaf drivers off their ribs.
     - medium
     - Ribs every 16.2 um keep 1.9 um from the straps, the trunks run clear
       of the M6 straps, and every leaf driver and clock gate stands fixed
       with its clock input under its rib; the runs of a rib side take five
       columns. Open: runs in the outer columns near a strap still go to M5.
     - the clock report's layer table (runs ``rows_1``, ``cols_1``,
       ``skel_1``: 89.5%, 82.8%, 81.3% by the route guides against 75.3% for
       ``clean_6`` by the same measure); ``route_1`` was stopped before its
       routing ended
   * - C2
     - 626 clock tree pins over 40 ps: one repeater at the middle fed both
       branches, gates drove 13 or 14 registers, and the express line's
       second piece went down to M4 on the crowded trunk row.
     - medium
     - Branch drivers of their own, gates of at most 11 registers, rib runs
       of 15 fF and segments of 28 fF, the express line on a row of its own.
       Open: the far ends of the branch lines' first pieces, 43 to 48 ps.
     - the clock report's slew table (``skel_1``: 18 pins over 40 ps at
       global route, against 311 for ``clean_6``)
   * - C3
     - Insertion 428.8 ps against 420, and a repeater more when the trunk's
       middle moved with the placement (``comb_1``).
     - medium
     - The express line's cells follow from the outline and the pin and are
       fixed by the placement stage; the tree is held to about 405 ps at
       global route for the 12.9 ps that routing added in ``clean_6``.
     - the clock report (``skel_1``: 386.0 ps at global route)
   * - C4
     - In shift mode the registers behind clock gates had no rising clock
       edge in the clock report.
     - low
     - The timer passes no edge through a gate whose test enable is held
       constant. The report lifts the case analysis from the clock gates for
       the clock measurements and shows that it changes no arrival of the
       ungated sinks.
     - the clock report in shift mode (``clean_6``: every sink clocked,
       shift equal to func)
   * - C5
     - A data pin at 141.2 ps routed: an ``AO21x1`` on 11 fF of wire, left by
       the slew repair, whose buffering works from its own estimate of the
       wire, already at 146.5 ps on the global routes.
     - medium
     - The global-route repair and the routed ECO step up the drivers of
       nets still over the target until the timer sees them under it.
     - the repairs' logs (``skel_1``: 31 of 33 nets mended), sign-off's
       electrical check in the next clean run
   * - C6
     - ``rst_core_n`` met the reset bypass gate with no buffer at its pin.
     - medium
     - Every switching input gets a buffer at its pin.
     - the placement log (``skel_1``: 269 input buffers), sign-off's
       electrical check in the next clean run
   * - C7
     - Paths between registers on the two branches see up to 80 ps between
       late launch and early capture clocks.
     - medium
     - None yet. The clock report lists the worst such paths, and at global
       route they are the worst of the block (``skel_1``: -24.6 ps), since
       the block writer's region straddles the branch point.
     - the clock report's branch table
   * - C8
     - The routed ECO could only swap thresholds; an ECO with new cells
       rerouted the whole block.
     - medium
     - The ECO sizes and buffers the failing nets and legalizes only the
       changed cells. Since ``clean_12`` (finding C22) it then routes the
       whole block again, repairs slew on the new global routes as the
       global-route stage does, and ends with threshold swaps and their hold
       check on the new wires, then delay buffers routed by themselves for
       the hold misses left there (finding C25). The earlier ECO, which
       rerouted only the changed nets, is kept outside the flow in
       ``flow/eco_incremental``.
     - run ``eco_route_2`` on ``clean_6``'s routed database (0 routing
       violations); trials ``eco_hold_1`` to ``eco_hold_4`` on ``route_2``'s
       (record *Routed ECO*); runs ``eco_13`` and ``eco_14`` on
       ``clean_12``'s (record *Closure pass 6*)
   * - C9
     - Synthesis of one commit gave a different netlist in every clone.
     - low
     - Wires and cells are sorted before they are named.
     - ``make synth-repeat``; three clones gave one netlist, and the
       floorplan and global placement repeated
   * - C10
     - Detailed routing of ``skel_1`` converged slowly: after five passes
       2,948 of 2,952 violations lay within 20 um of the west edge, where
       2,886 hold buffers stood. About 1,570 of them padded the paths from
       ``clk_reg``'s registers to ``clk_core``'s beside them, which saw
       51.9 ps more capture than launch clock delay at SS and 71.7 ps at FF:
       the root delay chain of ``clk_reg`` was balanced on the trees' mean
       insertion at SS, and it speeds up at FF twice as much as
       ``clk_core``'s wire-bound express line.
     - high
     - ``clk_reg``'s root runs out along ``clk_core``'s express line and
       back, and its delay is balanced at the paths between the clocks.
       Open: the north inputs' hold padding in the north-west corner, where
       the detailed route still converged slowly (passes 18 to 41).
     - runs ``drc_1`` (violations by region) and ``hold_1``, ``mirror_1``
       (4.0 and 8.6 ps at SS and FF, 1,134 fewer hold buffers after the
       tree), ``route_2`` (0 violations after 43 passes)
   * - C11
     - The global route of ``clean_8`` kept 245 gcells over, 183 of them on
       M6 under the strap below the trunk, where 79 rib drivers had been
       legalized; their trunk segment nets route on M6 and M7 only.
     - high
     - The cells on the trunk's segment nets stand fixed, before the
       legalization, at the nearest free place on rows clear of the straps.
       Open: 97 M7 gcells over in three busy rib columns.
     - runs ``trunk_1`` (three rows only: 324 M6 gcells over) and
       ``spread_1`` (30 M6, 97 M7)
   * - C12
     - Hold at FF on the routed wires of ``route_2``: -6.0 ps on the paths
       from the north inputs (``vtx_slot[4]`` to ``u_intake``), whose
       registers in the north-west corner take their clock 70 ps after the
       mean arrival that the input budgets count from. The routed clock is
       later than the global route's estimate (latest register 380.0 ps at
       global route, 409.5 ps routed), which took the 10 ps margin of the
       global-route hold repair.
     - high
     - The fast-corner session of the ECO mends hold on the routed wires
       with delay buffers, at a margin of 8 ps since ``clean_12`` (4 ps
       before), keeping off the nets of paths under 30 ps of setup slack at
       SS (finding C21), and the routed ECO places and routes them.
     - trial ``eco_hold_1`` (31 buffers at 30 endpoints, -6.0 to +4.2 ps
       before the reroute), run ``clean_9`` (13 buffers, -2.4 to +4.9 ps
       routed; sign-off's hold +3.9 ps)
   * - C13
     - The routed ECO of ``clean_9`` left one new net open (``net23920``),
       which its incremental global route gave no guides; the detailed route
       counted no violation for it.
     - high
     - The incremental global route of the ECO reroutes none of the marked
       nets (small routed block), so a new net has no guides and an old one
       keeps its first guides. A net without guides over every pin gets
       guides over its pins' gcells on M1 to M4 (up to 20 um, else the
       stage stops); a net not rerouted that has lost its wire, or a
       rerouted net without a wire, stops the stage. Opening the route
       before the repairs lost the full block's wires in ``clean_10`` and
       is not used. On the full block (``clean_12``) its detailed route did
       not converge, and the flow no longer uses it (finding C22).
     - ``make eco-guides-test`` (in ``make ci``: new net routed, net with
       a pin outside routed, stop on a net over 20 um; the check is now
       ``flow/eco_guides.tcl``, which the ECO's hold step uses); the two stopped routed ECOs of ``clean_10`` (record
       *Closure pass 4*); ``clean_12``'s (record *Closure pass 5*)
   * - C14
     - ``M6.W.3`` and ``M7.W.3`` in ``clean_9``: pieces under 0.641 um of the
       clock lines' wide rule at twice the minimum width, an even multiple,
       where the lines step between tracks to their loads and at a turn.
     - high
     - The rule is three times the minimum width, an odd multiple that the
       deck allows at any length, with twice the minimum spacing; the global
       route charges it two tracks and the detailed route takes five.
     - sign-off's ``drc`` check of runs ``eco_13`` and ``eco_14`` (no marker
       of M6.W.3 or M7.W.3; record *Closure pass 6*)
   * - C15
     - ``clk_reg``'s way back detoured to the south edge in ``clean_9``
       (121.3 ps at its end), and in the trials of ``clean_10`` the global
       route dropped the wide rule from ``clk_core``'s second express net
       and detoured it: at 25% of M6 kept back, the global route filled M6
       over the whole core's middle-west from y 0 to 63 um.
     - high
     - ``clk_reg``'s line out and back stands on the top rows under the
       memories, whose M6 has free tracks, its cells fixed on their row
       pieces; the global route keeps 15% of M6 back instead of 25%.
     - the express nets' guides in trials ``clean10_a`` to ``clean10_e``,
       ``gr_e1`` and ``gr_e2`` (record *Closure pass 4*); sign-off's
       ``electrical`` check and the clock report of ``eco_14``: no
       ``clk_reg`` pin over the limit, insertion 376.2 ps; the worst clock
       pins are now on ``clk_core``'s east branch line (106.1 ps, open)
   * - C16
     - ``wire10782/A`` at 80.4 ps in ``clean_9``: the ECO mended pins over
       80 ps, and one just under the limit ended over it after the routed
       ECO.
     - medium
     - Both ECO sessions mend pins over 76 ps.
     - sign-off's ``electrical`` check of ``eco_14``: 10 data pins over
       80 ps after the ECO's new route (open, ``signoff/pending``)
   * - C17
     - A fabric slave that holds ``m_axi_awready`` low until it sees
       ``m_axi_wvalid``, or until it holds all of a burst's beats: the write
       master loaded a burst's beats only after its address handshake, so the
       first burst waited forever and the frame never reached DONE.
     - high
     - A burst's beats are offered on W without waiting for the address, up
       to five bursts ahead of their addresses, and an abort completes every
       burst started on either channel on both.
     - ``+test=image`` (a WVALID-first and a beats-first slave against an
       ordinary fabric, same image), ``+test=random`` (the random fabric
       draws both slaves), ``tests/unit/pbc_axi_master_tb.sv``
   * - C18
     - A restart along a strip offered at one triangle a clock: the block
       holding it has 68 vertices, 65 of them in the buffer, and the writer's
       65 reads overran the next block's 64-cycle assembly, so the restart
       cost two more cycles at the second block after it (four in all).
     - medium
     - Records 3 and up of every block go in order into one vertex ring of
       256 records over both memory pairs, and the first token leaves the
       header flops when the block closes, so a block's reads may run on
       while the blocks after it are assembled (specification, section
       Write-out of a 64-triangle strip block).
     - ``+test=strip`` (``strip_restart_extra_cycles``, the worst of
       restarts every 108 triangles, two restarts in one block followed by
       two blocks without, and restarts at random: 1.9506),
       ``+test=conflict`` (``strip_conflict_extra_cycles``), the unit
       bench's ``restart_pair``, ``restart_peak``, ``restart_steps`` and
       ``restart_random`` scenarios without stall
       (``tests/unit/run_block_writer.sh``)
   * - C19
     - The 32-bit write-out envelope (36 beats and 28 tile entries a block):
       the write master granted a source a cycle ahead from its valid of the
       cycle before, and a granted source without a beat left W idle while
       another had one.
     - medium
     - Each source has a skid register behind its registered ready and the
       arbiter chooses among the beats present in the same cycle.
     - ``+test=review`` (``envelope32_cycles_per_triangle``)
   * - C20
     - The committed hand-off constraints sourced the sign-off installation
       and read an environment variable, so an integrator's timer could not
       load them.
     - medium
     - The views stage writes the constraints of each mode with the port
       delays as numbers from the final layout's mean clock arrivals and the
       derates of each corner written out.
     - the views stage's load check in plain OpenSTA (``flow/views_check.tcl``),
       on the final layouts of runs ``eco_13`` and ``eco_14`` (record
       *Closure pass 6*)
   * - C21
     - The ECO's hold repair at FF sees the fast corner alone: in
       ``clean_12`` it put a delay buffer on ``m_axi_awready``'s net, which
       took the write master's lead counter from +23.6 to -29.1 ps at SS.
     - medium
     - The swap session lists the nets of the paths with less than 30 ps of
       setup slack at SS, and the hold repair keeps off them.
     - run ``eco_13`` on ``clean_12``'s routed database: -7.3 ps before the
       ECO's setup repair instead of -29.1 ps, 210 delay buffers at 8 ps;
       sign-off's slack check of ``eco_14`` (setup +5.5 ps at SS, hold
       +1.1 ps at FF; record *Closure pass 6*)
   * - C22
     - The incremental routed ECO of ``clean_12``: its detailed route stood
       at 74 violations (M2 shorts and line-end spacing inside the boxes
       given to nets without guides over their pins) and was stopped. A new
       full route of the block then took some nets round congested gcells
       that no repair had seen: 156 pins over 80 ps at SS (run ``eco_13``).
     - high
     - The routed ECO routes the whole block again in the first route's
       settings and runs the global-route stage's slew repair (drivers
       stepped up, then buffers, 15% under the limit) on the new global
       routes before the detailed route.
     - runs ``eco_13`` (0 violations after 8 passes, 156 pins over 80 ps)
       and ``eco_14`` (0 violations after 17 passes, 23 pins over 80 ps, 13
       of them on a clock line that the ECO does not repair; sign-off's
       routing, LVS and DRC passed; record *Closure pass 6*)
   * - C23
     - A culler whose vertex stream runs a window ahead of its triangles
       (each slot written again right after the last triangle that names
       its old record): the intake held each such write until that
       triangle had left the coder, and every triangle transferred after
       the write waited behind it, so a plain strip lost 60 cycles at
       ``tri_ready`` in its first 131 triangles and 58 more after each
       pause of the triangle stream.
     - medium
     - A triangle waits only for the writes transferred before it to the
       slots that it names, so a held write delays no other triangle.
     - ``+test=strip`` (``strip_reuse_stall_cycles``: 2,000 strip
       triangles, with and without seven pauses of 20 to 600 cycles, at
       most the two cycles of the first triangle's restart; 408 before
       the fix, 0 after), the proof ``intake_order`` (``make proofs``:
       both streams keep their order, no triangle passes a write to a
       slot that it names, and no write passes a triangle in the intake
       that reads its slot)
   * - C24
     - The bench never reached the intake's release of a held slot write
       when the write and the vertices behind it fill the vertex intake with
       no triangle offered, nor checked that a held write with the intake
       not full releases nothing early. An index one past the vertex queue
       in that release term (``pbc_intake.sv``, line 313) passed every bench
       run.
     - medium
     - The strip run ends with five frames in which a held write and three
       or four new vertices fill the intake while the culler holds back the
       triangle that needs them, with ``DRAIN_IDLE`` at 4,096, and a sixth
       frame with a held write alone. The design is unchanged.
     - ``+test=strip`` (also ``+test=reuse`` alone): every vertex accepted
       within 64 cycles, each frame decoded, and in the sixth frame two
       restarts in the order X, Z, Y of the specification's strip order;
       the faulty line fails it at seeds 1 to 8 of the simulator's unknown
       values (early release and a wrong order at seeds 1, 2, 3 and 5, a
       vertex held over 4,100 cycles at the others)
   * - C25
     - The routed ECO routes the whole block again after its hold repair,
       and its last pass only reported the hold misses of the new wires. A
       clean ``make signoff`` of commit 14cf9d6 ended at -3.1 ps of hold at
       FF in both modes (3 endpoints, ``u_block_assembler.in_box[0]`` to
       ``box_q[2496]``).
     - high
     - The last step of the ECO mends hold misses on the final wires with
       delay buffers on the failing paths, placed without moving any other
       cell and routed by themselves, in up to three rounds of repair,
       route, extraction and check.
     - ``make hold-fix-test`` in CI (a small routed block: the miss is
       found, only the failing paths get buffers, every other wire is kept,
       hold is met on the extracted wires, also with the data net
       dont-touch, or an unrelated net without a wire); run ``ring_8`` on
       the full block: two rounds (6 and 1 endpoints under 0 ps, six delay
       buffers, each route clean), and its ``make signoff`` met hold in both
       modes at every corner (+0.025 ps at FF; record *Closure pass 11*)
