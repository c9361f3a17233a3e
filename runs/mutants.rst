Mutant survivors
================

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic. The draw follows from the text of each expression, so it is
the same in every run of the frozen RTL. Run ``clean_6`` and the two runs
below caught 28 of 30 (two were set aside as RAM-only and redrawn, and one the
tool proved equivalent) and 17 of 20, against bars of 26 and 14. Five mutants
survived those runs. Four of them change a register or an enable that the
design reads only in cycles where the mutant's value equals its own, so no
input sequence can show it at the block's ports, and no test can catch it. The project's
proofs below show this for every input sequence after a reset for those four,
each under guarantees of the neighbouring units that are stated with it.
Mutant 4 does change the ports. Since the write master holds an accepted beat
in a skid register, a block writer beat can wait across the start of the tail
dump, and the image run's held-fabric frames now show this, so the bench
catches mutant 4 (29 of 30 and 17 of 20 with those frames). Sign-off does not
read the proofs, so its record lists the other four as survivors.

Survivors
---------

==========  ===============================  ==================================  ========================
mutant      change                           effect                              answer
==========  ===============================  ==================================  ========================
0 (all)     ``pbc_block_writer.sv:751``,     a header skip of block buffer 1     equivalent
            ``ptr_valid[1]`` stuck at 0 in   whose block does not fit is lost
            ``i_skip``
4 (all)     ``pbc_tile_writer.sv:657``,      every tail dump beat ends its       caught by the image
            ``oq_last[oq_rd]`` stuck at 1    burst for the write master's        run's held-fabric
                                             arbiter                             frames
101         ``pbc_tile_writer.sv:244``,      ``fy_max`` loads in every cycle     equivalent
(control)   ``walk_start`` inverted for      but the walk start
            ``fy_max``
102         ``pbc_block_writer.sv:860``,     the first four terms of             equivalent under the
(control)   the first four terms of          ``writer_idle`` are dropped         frame controller's abort
            ``writer_idle`` stuck at 1                                           and the code-length bound
105         ``pbc_ref_coder.sv:573``,        ``edge_rec1`` loads at every coded  equivalent
(control)   ``f_pos == 2'd2`` stuck at 1     reference, not only the third
==========  ===============================  ==================================  ========================

Mutant 0
~~~~~~~~

A pointer that does not fit sets ``ptr_valid`` and ``ptr_bad`` of its buffer
and pulses ``err_block_region`` at the same edge. The frame controller sees the
pulse in RUN or FLUSH and raises ``frame_abort`` in the next cycle, which
flushes the block writer at the end of that cycle. A skip of buffer 1 can
therefore only happen in the two cycles before that flush. It sets ``i_sel``
and ``release_pending[1]``, which the flush clears before ``write_release``
carries them. In the cycle between, neither the design nor the mutant
dispatches a header, because the design's ``release_hold`` is set and the
mutant's buffer 1 is still bad. After an abort no block closes until the next
START, and outside RUN and FLUSH no block is closed, so no bad pointer is
allocated without an abort behind it.

Mutant 4
~~~~~~~~

The write master's arbiter holds a source for the beats of a burst and looks
at the other sources again after a beat with ``tile_beat_last``. Entries and
links are single beats with ``last`` set anyway, so only the tail dump's
bursts of up to 16 beats change. The dump is issued once the assembler, the
block writer and the tile writer have been idle for eight cycles, and the
block writer then offers no beat until a block closes, which does not happen
in FLUSH after the close item. The tile writer's output queue keeps the next
beat of a burst ready behind each beat, so ``tile_beat_valid`` never falls
inside a dump burst. With no other request and the dump's request high,
releasing the grant after every beat grants the tile writer again in the same
cycle, and the readies, the W beats and their timing are the design's.

The argument holds only if no block writer beat is waiting inside the write
master when the dump starts, and the master does not ensure that. A beat is
accepted into the source's skid register whenever the register is free, also
while the queues are full, so the block writer can hand over its last beat
and go idle while that beat waits for the address or data queue. If the slave
holds AWREADY or WREADY low through the eight idle cycles and the dump issue,
and the waiting beat is the first of its burst (a one-beat block burst or an
index write), the round robin can pick the dump's first beat before it. The
design then keeps the waiting beat behind the whole dump burst, while the
mutant releases the grant after the first dump beat and takes the waiting beat
next, inside the dump's burst on the W channel. ``dump_lock`` finds this
state under every guarantee that the neighbours give. A two-copy simulation
of the write master alone (Icarus, a testbench outside the repository, each
copy's sources answering its own readies) showed the change at the ports.
With five index writes filling the queues, a one-beat block burst waiting,
and a four-beat dump burst at 0x30000, the design writes the dump's four
beats and then the block beat. The mutant writes the block beat as the dump
burst's second beat and the dump's fourth beat as the block's burst.

The image run's held-fabric frames reach this state at the chip's ports. Each
frame is one strip block of 31, 37 or 43 triangles, whose vertex data end in a
one-beat burst. The frame is first written through a ready fabric to count the
bursts and beats ahead of the dump. It is then written 27 times with a slave
that stops AWREADY, WREADY or both for 300 cycles once it has taken one to
nine fewer transfers than that count. In 9 of the 81 frames, those stopped six
transfers early, the last block burst is addressed after the dump's first
burst, and the run fails if no frame gets there. With mutant 4 on, the image
check fails in the first of these frames (bits after the last vertex are not
zero, and tails are dumped with wrong chunks), and the run stops there.

Mutant 101
~~~~~~~~~~

The mutant loads ``fy_max`` from the footprint of ``walk_sel`` in every cycle
but the walk start. The footprint of a pending block is final, since the
assembler takes no triangle into a buffer until its tile release, so from the
cycle after the walk start the mutant holds the design's value. ``fy_max`` is
first read three cycles after the walk start, by the read iterators'
``setup[2]`` step, and last by the entry walk before the walk ends. Outside a
walk the iterators and the entry walk are idle.

Mutant 102
~~~~~~~~~~

``writer_idle`` is read only by ``back_idle``, which the FLUSH step waits for
before it issues the tail dump. The mutant holds the flag's first four terms
(no allocation step, no closed or sealed block, no vertex read) at 1 and keeps
the other eleven, which cover the block writer's own pipeline from the first
token to the port registers. While the assembler is idle no block is closed
or being allocated, and a block whose vertex reads are still running keeps a
read, the delta queue or the first token busy and its section valid until its
last beat has left. The dropped terms therefore add nothing while the
assembler and the tile writer are idle, and ``back_idle`` is the design's in
every cycle. This needs the coder's guarantee that every item but the close
carries code bits, so that every block has an index section. The check
``back_idle`` states this over the assembler and the block writer together.
With only those two guarantees assumed, ``abc pdr`` had not decided it after
30 minutes, and ``abc bmc3`` then found two counterexamples, both outside
what the chip can do. In the first, a block that does not fit is skipped and
its write released at once while nothing aborts the frame; the frame
controller aborts one cycle after ``err_block_region`` in RUN and FLUSH, the
guarantee that ``writer_skip`` assumes too. In the second, a block of exactly
2,048 code bits wraps the assembler's 11-bit count to 0 and gets no index
section; the longest code stream is 1,393 bits (*Duxbury-PBC specification*,
section Write-out of a 64-triangle strip block). With both guarantees
assumed and 106 assertions on the assembler's buffers, the allocation
steps, the write releases, the vertex reads, the delta queue, the first
token captured at the block's close, the dispatched blocks and the
accumulators in block order, which make the check inductive over one step
of the two-phase clock model, the check is proved on the RTL of 58d113d by
k-induction (``smtbmc yices``, depth 2, 4 s; the script's engine for this
check) and by ``abc pdr`` (2,944 s of the 3,600 s limit). Without the abort
``abc bmc3`` fails at frame 21 (on the invariant that a bad pointer has
an error behind it) and, with every invariant removed, the claim alone at
frame 23. The earlier form of the check, with 57 invariants, failed without
the bound at frame 139; that run was not repeated on the present form. Neither guarantee is
proved on its own unit: the abort rests on the frame controller's code and
the bound on the specification's largest block.

The bench was also run on sign-off's mutated netlist with this mutant on,
with a bench copy in the build folder that logs each frame's first dump beat
and last block beat. In all ten runs both cycles were the design's. Holding
the whole flag at 1, a stronger change than the mutant, does move the dump:
in the workload run the dump then starts 232 cycles before the last block
beat, and the bench still passes, because the specification (section Memory
image) leaves the order between block beats, tile entries and the dump free
within the frame and DONE still waits for every response.

Mutant 105
~~~~~~~~~~

``edge_rec1`` follows the builder's trailing edge. The design loads it with
the newest record of a strip step and with the third reference of a full
triangle, the mutant with every reference. It is read only by a strip step,
as the source of ``edge_rec0`` and of the first step of a block. A full
triangle's three references pass the coder's stages in order, so the mutant's
extra loads are always followed by the third reference before any step. A
START or abort may cut a triangle after its first reference, but it also
clears the builder's edge, so the next triangle that the coder takes is full.

Faults outside the draw
-----------------------

A one-line fault that sign-off's draw does not make can still pass the
bench. One such fault read one bit past the intake's vertex skid in the
builder's release term (``pbc_intake.sv`` line 313, ``vq_valid[D-0]`` for
``vq_valid[D-1]``). It changes the ports, so it needed a test, not a proof.
The strip run's reuse frames (``+test=reuse`` alone) catch it at every seed
tried, 1 to 8, and sign-off's bench on a tree with that line changed failed
the strip run (record *Closure pass 10*).

Proofs
------

``tb/formal/run_proofs.py`` proves the equivalences with SymbiYosys
(``abc pdr``). Each check module in ``tb/formal/`` holds one or two units as
written, with every input free and the memory macros cut out, so that their
read data are free too. It models the mutant's changed register or enable
beside the design's and asserts that the design reads it only in cycles where
the two agree, which makes every output equal in every cycle. Where this needs
behaviour of a neighbouring unit, the check assumes it, and a second check
proves it on that unit. The script first checks that each mutated line still
reads as in the draw. Units with clock gates that the checks read (the coder,
the builder, the assembler's header records and the write master's skid
registers) are proved over both clock phases with the gates' latches.

==================  =======  ===========================================  ======  ===========
check               mutants  assumed of the neighbours                    result  without it
==================  =======  ===========================================  ======  ===========
``ref_coder_edge``  105      the builder's output holds until taken, and  proved  fails
                             a strip step follows a taken triangle
                             since the last drop
``builder_stream``  105      (proves that on the builder)                 proved
``writer_skip``     0        ``frame_abort`` follows                      proved  fails
                             ``err_block_region`` by one cycle
``tile_walk_rows``  101      a pending block's footprint holds until its  proved  fails
                             tile release
``assembler_hold``  101, 4   (proves that on the assembler, and that a    proved
                             block waits for its write only while
                             closed)
``dump_lock``       4        a tile beat holds until taken, the next      fails   fails
                             beat of a burst follows at once, no block
                             writer beat from eight cycles before the
                             dump until the next START or abort, and
                             START only after ``axi_idle``
``dump_beats``      4        (proves the tile writer's part, with the     proved
                             dump issued only when the tile writer is
                             idle)
``writer_quiet``    4        (proves that the block writer, once idle,    proved
                             offers no beat until a block closes)
``back_idle``       102      the tile writer is not idle in the cycle     proved
                             after a tile release, every coder item but
                             the close carries code bits
                             (``ref_coder_edge`` proves it), the frame
                             is aborted one cycle after
                             ``err_block_region``, and a block's code
                             stream stays under 2,048 bits
==================  =======  ===========================================  ======  ===========

"Fails" means that the check, run with ``--without-neighbours``, finds a
counterexample, so the assumption is needed and the check is not vacuous. The
checks that assume nothing were shown to fail once each on a weakened claim:
``assembler_hold`` without the tile release in its condition and
``builder_stream`` with the payload required to hold after a take.
``back_idle`` fails without the abort that follows ``err_block_region``
(section Mutant 102).

At d7be687, which makes the assembler's ring-empty flag (``vertex_read_hold``)
a register, ``back_idle`` gained the assertion that the flag equals
``ring_done == ring_read`` in every cycle after reset. It is proved by
k-induction in 3 s; with the flag's reset value set to 0 the check fails in
its base case, and with the flag taken from the present pointers (one cycle
late) k-induction at depth 2 ends undecided. ``assembler_hold`` was proved
again on the new assembler in 2 s. Sign-off's mutant check on d7be687 drew
the same survivors (0, 101, 102, 105), with 29 of 30 and 17 of 20 caught.
The other checks read no changed unit and were not rerun.

``dump_lock`` asserts that while the arbiter is locked on the tile writer,
neither block writer source has a beat at the arbiter (in its skid register
or arriving), and the tile writer has one. The write master's arbiter chooses
among these beats in the same cycle, so the mutant, which unlocks after every
dump beat, then picks the tile writer again. The checks were rerun at
d889852, after the write master's rewrite, and only ``dump_lock`` changed.
Its second claim is proved. The first fails in 3 s under ``abc pdr``, and
``smtbmc`` finds the waiting block beat of section Mutant 4 in 15 cycles.
With a further assumption that the block writer's skid registers are empty
when the dump's first beat is offered, both claims are proved. That
assumption is a property of the write master itself, which it does not
have, so the check keeps the neighbours' guarantees alone and fails. The
earlier form of the second claim, ``tile_beat_valid`` while locked, fails,
because the dump burst's last beat can wait in the skid register with the
tile writer's port empty.

Two steps rest on the frame controller and the front of the pipeline rather
than on a proof: the error pulse meets RUN or FLUSH, or an abort in the same
cycle (mutant 0), and no item reaches the assembler after the close item in
FLUSH until the next START, so the block writer stays idle from the dump on
(mutant 4). Both follow from the frame controller's code, in which an error
in RUN or FLUSH always aborts, the dump waits for eight idle cycles of the
whole back end after the front has been idle for eight, and IDLE is entered
only after eight cycles of ``axi_idle``, and from ``tri_ready`` being low
outside RUN.

Runs
----

=================================  ==========================================================
run                                result
=================================  ==========================================================
``so0``, before, ``-j 3``          bench 14 of 14 in 205 s with the build (7.4 s of
                                   simulation), coverage 99.7% of lines and 98.9% of
                                   branches, mutants 28 of 30 and 17 of 20, survivors 0, 4,
                                   102, 103 and 106; 14 min 2 s
``so1``, after, ``-j 2``           the same verdicts, survivors and figures; bench 183 s
                                   (6.4 s of simulation); 20 min 40 s on a loaded machine
proofs, ``-j 2``                   eight checks proved, ``back_idle`` undecided; the
                                   ``--without-neighbours`` runs of the five checks that
                                   assume a neighbour all fail
coverage and mutants at 514def7,   coverage 99.7% of lines and 99.0% of branches, mutants 28
``-j 3``                           of 30 and 17 of 20, the same five survivors, numbered 0,
                                   4, 101, 102 and 105 (the control draw shifts by one with
                                   the tile writer's new release terms); 487 s
proofs at 514def7, ``-j 3``        seven checks proved, ``back_idle`` among them in 165 s;
                                   ``dump_beats`` timed out at 1,200 s, 900 s and 1,100 s,
                                   while the same check on 95a0670, run beside the second,
                                   was proved in 285 s; ``dump_lock`` does not elaborate,
                                   because its check reads the write master's ``transfer``,
                                   which 8581726 removed
proofs at d889852, ``-j 2``        eight checks proved, ``dump_beats`` among them in 38 s;
(first run)                        ``dump_lock`` does not elaborate (``transfer``)
proofs at d889852, ``-j 2``        seven checks proved, ``back_idle`` among them;
                                   ``dump_lock`` fails; ``dump_beats`` had not finished
                                   after 30 minutes; ``--without-neighbours`` not run
bench at 9e11071                   16 of 16 in 23 s with the build; the image run takes
                                   1.3 s of simulation, 0.5 s before the held-fabric frames
mutants at 9e11071, ``-j 4``       29 of 30 (one proved equivalent, two set aside) and 17
                                   of 20; mutant 4 caught by ``test=image``; survivors 0,
                                   101, 102 and 105; 304 s
mutants at 58d113d, ``-j 4``       29 of 30 and 17 of 20, survivors 0 (block writer line
                                   751), 101, 102 (block writer line 860) and 105; 451 s;
                                   the same at 7960067 in CI, 419 s
proofs at 58d113d                  ``back_idle`` proved by ``abc pdr`` in 2,944 s and by
                                   k-induction in 4 s (106 assertions); at f186bb6
                                   ``back_idle`` and ``writer_skip`` proved again; the
                                   last run of the others on this RTL proved six, with
                                   ``dump_lock`` failing and ``dump_beats`` unfinished
=================================  ==========================================================

The proofs take 2 to 60 seconds each, except ``dump_beats``. That one was
proved in 81 seconds once, and a second run on the same files, with the
machine fully loaded, had not finished after 35 minutes, since ``abc pdr``
times out its queries by the clock. ``back_idle`` is run by k-induction and
takes about 4 seconds. ``--without-neighbours`` has no effect on the checks
that assume nothing of a neighbour or hold their assumptions inside
(``back_idle`` among them): named with it, such a check is proved and the
script prints NO COUNTEREXAMPLE and fails.
