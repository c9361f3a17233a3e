Closure pass 8
==============

This pass acts on the two causes that *Closure pass 7* found in run
``ring_1``: the detailed-route violations packed under the block
assembler's vertex memory pins, and the worst path at the global route,
which ran from the ring pointers through ``vertex_read_hold`` to the block
writer and back to a vertex memory's address.

Changes
-------

=========  ===================================================================
commit     change
=========  ===================================================================
d7be687    RTL: ``vertex_read_hold`` is a register (``ring_empty_q``) taken
           from the ring pointers' next values, so that it equals
           ``ring_done == ring_read`` in every cycle and the block writer's
           read issue starts from a flop. ``back_idle`` asserts the equality
           (k-induction, 3 s); the check fails in its base case with the
           flag reset to 0 and is undecided (no proof) with the flag taken
           from the present pointers, one cycle late. The system bench
           (16 of 16) gives the same figures as before, the four-state reset
           simulation passes, ``assembler_hold`` is proved again (2 s), and
           sign-off's mutants draw the same survivors (0, 101, 102, 105; 29
           of 30 and 17 of 20 caught). Synthesis: 104,765 cells and 19,759
           flops (58d113d: 104,879 and 19,758).
d7be687    Floorplan: the ring's write queue (``pend_data``, the cells that
           drive the assembler's vertex memories' inputs and the logic whose
           every load is one of them, 273.2 um2) is a region of its own under
           those memories, where ``ring_1``'s rows held 10% of their area.
acc431c    Global placement without the floorplan's scan enable tree, which
           has no locations and which the chain stitching builds again.
8b2dfc2    The assembler's region is sized with the queue's area, so that
           its east edge stays under the window memories' pin channel.
=========  ===================================================================

Run ``ring_3`` (commit d7be687, then acc431c)
---------------------------------------------

``make global_route`` at 8 threads from a build folder holding only the
kit's Liberty. Its first global placement diverged (GPL-0305): the
floorplan's 1,041 scan enable buffers, which join no region, had only the
gaps between regions once the queue's region took the rows under the
memories, and the placer's overflow for them stalled at 0.17. Commit
acc431c takes them out of the global placement; the placement then
converged in 442 iterations.

In ``ring_3``'s floorplan the assembler region had lost the queue's area
and ended at x 122.8 um, 5.4 um west of ``ring_1``'s edge, below the window
memory ``u_vertex_window.g_bank[1].u_hi`` (x 106.6 to 123.3 um).

=====================================  ==========================================
step                                   result
=====================================  ==========================================
placement (legal, after repair)        setup -8.1 ps at SS
clock tree stage                       setup -0.5 ps, hold -83.4 ps before its
                                       hold step
setup repair before routing            +1.4 ps
first global route                     2,347 gcell overflows after four series
                                       of 20 rounds, in each of which the global
                                       route dropped the wide rule from one
                                       express clock net (GRT-0273); setup
                                       -193.7 ps at SS
=====================================  ==========================================

Every overflow of the congestion report lies between x 114 and 126 um
(1,187 of them at x 120 to 122 um), over the whole height of the core,
1,594 of 1,734 on horizontal layers. Counting the nets whose pins lie on
both sides of a vertical line on the database before the global route,
2,619 cross x 123 um in ``ring_3`` and 2,545 crossed x 128 um in
``ring_1``, whose global route had no overflow. The crossing is about the
same; the place is not. At x 128 um the window memories' pin channel (x
123.3 to 129.8 um, no macro) leaves M2 to M4 free above the row of units,
and at x 122 um the memory covers them. Commit 8b2dfc2 sizes the assembler's
region with the queue's area, which puts its edge back at x 128.1 um and
leaves the assembler's own cells at 54% of the region. The run was stopped
in its hold step after the first global route.

Run ``ring_3c`` took ``ring_3``'s synthesis, floorplan and global placement
through ``make global_route`` at 4 threads with the fishbone taps of the
``clock`` branch (see *Closure pass 7*). Its legal placement was
``ring_3``'s to the picosecond (-8.1 ps), and its first global route kept
2,710 overflows in the same columns; it was stopped with ``ring_3``.
