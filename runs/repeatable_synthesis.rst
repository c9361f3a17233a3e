Repeatable synthesis
====================

Yosys 0.69 and its ABC map ``duxbury_pbc`` to 100,239 cells. Until this
change, every clean run of one commit wrote a netlist of its own, with the same
cells and the same reports but different net names, so every placement and
route after it started from a different netlist. With the flow of this
record, synthesis writes one netlist byte for byte from any checkout path, and
the floorplan and global placement that read it repeat byte for byte too.

Cause
-----

The net names come from ``rename -enumerate``, which numbers the private
wires of each unit in the order the module holds them. That order is set by
``splitnets``, which keeps the multi-bit wires it splits in a map ordered by
their memory addresses and adds the new single-bit wires in that order. The
address of a wire depends on everything the process allocated before it and
on the layout of its memory, so the order and therefore the numbering change
from run to run, at the same path as at another, and on one thread as on
three. The cells are not affected: their
order and names, the mapping and every report were the same in all runs.

Run ``synth_repeat_1`` listed the wires and cells of the design after each
step in two single-thread syntheses of two clones:

========================================  ====================  ===================
after                                     wires                 cells
========================================  ====================  ===================
reading the RTL                           same order            same order
generic synthesis                         same order            same order
``splitnets`` and flop mapping            56,362 lines moved    same order
ABC mapping                               56,362 lines moved    same order
``splitnets`` and clean-up                4,294 lines moved     same order
========================================  ====================  ===================

In every row the two lists held the same names, only in another order.

The other suspects were ruled out. The ``src`` attributes hold the RTL paths as
given, relative to the checkout, and are not written (``write_verilog
-noattr``). No wire or cell name held a path. ABC's temporary
folders do not reach the netlist. The merged Liberty that ABC reads was the
same file byte for byte in every run. Its name in the cache differs from
clone to clone, since Yosys hashes the absolute Liberty paths, and the cache
sat in a folder in ``/tmp`` shared by every checkout. The netlist carries no
date.

Fix
---

``flow/synth.tcl`` runs ``sort`` just before ``rename -enumerate``, so that
wires and cells are numbered in the order of their names. The names themselves
were the same in every run. The step comes after mapping, so the optimisation
is unchanged. The merged Liberty is now kept in the build folder's ``lib``
folder (``libcache -scl -dir``), so a clean build no longer reads a file that
an earlier run or another checkout left in ``/tmp``.

The new netlist differs from the old one in names only. Cells and nets are
numbered in another order (722,554 lines differ from a netlist of the old
flow), and the 100,239 instances, their masters and their connections are the
same. A structural comparison of the two netlists, with register and port
names as anchors and eight rounds of neighbourhood hashing, found no
difference. The same comparison finds a single input moved to another net.

Runs
----

Each run cloned the commit, linked an empty build folder, and ran ``make
synth`` (Yosys on three threads unless the table says one). Clone ``a`` lies
one level below the run folder and clone ``bb/deeper/path`` three levels
below. The second clone at ``a`` was made after the first was deleted.

=========  ==================  ========  =======  ============================
flow       clone               threads   time     netlist (MD5 of ``1_synth.v``)
=========  ==================  ========  =======  ============================
old        ``a``               3         406 s    ``978c7f84``
old        ``bb/deeper/path``  3         359 s    ``f32eac2d``
old        ``a`` again         3         340 s    ``7255561d``
old        ``a``               1         380 s    ``5b0ae6cb``
old        ``bb/deeper/path``  1         377 s    ``78f937f9``
new        ``a``               1         398 s    ``4d92ba00``
new        ``bb/deeper/path``  1         393 s    ``4d92ba00``
new        ``a`` again         3         318 s    ``4d92ba00``
=========  ==================  ========  =======  ============================

The two single-thread runs of the old flow are those that listed the design
after each step. The old flow gave five netlists in five runs, all with the
same instances under the same names. Between the first three, 48,024,
53,456 and 33,862 lines differ (``a`` against ``bb/deeper/path``, against
``a`` again, and ``bb/deeper/path`` against ``a`` again). The new flow gave
one netlist in three runs, and ``synth_stat.txt``, ``synth_stat_flat.txt`` and
``synth_check.txt`` were the same in all of them and, apart from the step
numbers in their first lines, the same as the old flow's. The Liberty files that the
floorplan reads from ``lib`` were the same in both build folders (52 files).
The third new run was cloned from a later commit that changed only picture
scripts, picture targets of the Makefile and pictures.

The floorplan and global placement then ran with ``make global_place
NUM_THREADS=4`` in the clones ``bb/deeper/path`` and ``a`` again:

==========================  ==========  =========  ======  ===========  ============
database                    instances   nets       pins    rows         differing
==========================  ==========  =========  ======  ===========  ============
``2_floorplan.odb``         95,910      94,000     778     474          0 lines
``3_1_global_place.odb``    95,926      94,016     778     474          0 lines
==========================  ==========  =========  ======  ===========  ============

``scripts/compare_placement.py`` compared the two databases of each stage. It
dumps the die, the rows, every instance's name, master, location, orientation
and status, every pin's shapes, and every net with its terminals, and it exits
with 1 on any difference. Both databases of each stage were also the same
file byte for byte, and so were the reports of both stages.

Checks
------

Two netlists compare with ``cmp``, which stops at the first difference. On the
old flow's first two netlists it exits with 1 at line 141,923, where a flop's
input net is ``u_block_assembler.cell_6383`` in one and ``cell_6382`` in the
other. ``scripts/compare_placement.py`` exited with 1 on two global
placements of different floorplans (347,827 differing lines) and with 0 on a
database against itself.

Placement
---------

``make place NUM_THREADS=4`` ran in both clones side by side, held to three
cores, and was stopped after 36 minutes inside ``repair_design`` (93,000 nets
done, 5,240 to go), since at about 1,000 nets in ten minutes it could not end
in time. Up to there the two logs were the same byte for byte (230 lines:
the 34 broadcast and 21 remote registers moved to the same places, buffer
trees on the same 551 nets, and the same area, resize, buffer and net counts
at every repair step).

A second pair of clones of commit ddc1ee4, at
``/var/cache/duxbury-pbc/repro2/a`` and ``.../repro2/bb/deeper``, each with an
empty build folder, ran ``make place NUM_THREADS=3`` side by side from
synthesis to the end of placement (15:31 to 16:13). The two netlists, global
placements and placed databases (``3_place.odb``) were the same byte for byte,
and ``scripts/compare_placement.py`` found 0 differing lines in 116,137
instances and 114,223 nets. Both placed the express line's cells where run
``skel_1`` had them (x 1.566, 105.516, 207.684 and 209.520 um), and both ended
placement at +32.4 ps of setup at SS.
