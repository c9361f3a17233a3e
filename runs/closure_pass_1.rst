Closure pass
============

This pass worked on the clock tree, the data slew and the placement of the
fishbone's express line after run ``clean_6``, on clean_6's netlist and on two
of its placements, through global route. One trial went on into detailed
routing (run ``route_1``) and was stopped before the end. No clean run was
made, so no figure below is signed off.

The trials ran the flow's stage scripts in build folders of their own, at 4
threads for the tree and global-route stages and 8 for detailed routing,
beside other work on the machine. Each stage is the flow's, from the commit
named in the table's note. The clock figures are the project's clock report
on the global-route database with its own parasitics (5_1_global_route.spef),
where the wire by layer is estimated from the route guides; on clean_6 that
estimate read 75.3% on M6 and M7 against 67.3% routed.

Runs
----

==========  ======================================================================
run         what changed
==========  ======================================================================
rows_1      on comb_1's placement: the trunk rows moved clear of the M6 straps, the
            express line on its own row from the core's middle, ribs every 16.2 um
            off the M7 straps, every leaf driver and clock gate fixed under its rib,
            rib runs of 15 fF, trunk segments of 28 fF
cols_1      rows_1 with the runs of one rib side in five columns 0.64 um apart
ndr_1       skel_1's tree with the wide rule on all 319 nets above the leaves
skel_1      the placement of the current flow (input port buffers, remote
            registers, the express line fixed before legalization) with cols_1's tree
cols_2      skel_1's placement, columns 0.32 um apart with those near a strap kept
            on the rib, and neighbouring early segments sharing one delay chain
share_1     skel_1's placement, columns 0.64 um apart, shared delay chains
route_1     skel_1 in detailed routing, stopped after eight passes
==========  ======================================================================

Global route
------------

Setup at SS in the flow's sessions (before the repair, after it), the global
router's overflow on M6 and M7, and the clock report.

========================  =========  =========  =========  =========  =========
figure                    clean_6    rows_1     cols_1     skel_1     cols_2
========================  =========  =========  =========  =========  =========
setup before repair, ps   -55.5      -144.6     -84.8      -55.2      -63.2
setup after repair, ps    -70.7      -12.1      -58.3      -38.2      not run
overflow M6 / M7          n/a        95 / 161   0 / 0      0 / 0      142 / 181
latest register, ps       415.9      388.5      385.2      386.0      not run
skew, ps                  56.5       47.0       45.6       45.9       not run
tree pins over 40 ps      311        25         14         18         not run
worst tree pin, ps        58.0       49.4       47.6       47.6       not run
non-leaf on M6/M7         75.3%      89.5%      82.8%      81.3%      not run
========================  =========  =========  =========  =========  =========

In rows_1 the 21 to 26 runs of a busy rib side all stood on the rib's own
track and overflowed M7 at the trunk; the data nets routed around those gcells
(one memory read net went from y 46 down to the core's south edge and back,
39.5 fF and 139 ps of wire), which gave -144.6 ps before the repair. With the
runs in columns (cols_1, skel_1) the overflow was gone, but the outer columns
came within 0.2 um of an M7 strap for some ribs, and the global route took 18
runs to M5 (958 um of non-leaf wire on M5 in skel_1). cols_2 tried narrower
columns with the near-strap ones kept on the rib and overflowed again; it also
shared the delay chains, so the two changes were not separated, and it was
stopped after the first global route. share_1 kept the columns of skel_1 and
shared the chains alone: 178 gcells over on M6 and 94 on M7 at the first
global route (setup -59.8 ps), so the shared chains, which run along the
trunk on M6, caused the M6 overflow. It was stopped there, and the flow keeps
skel_1's tree, which route_1 routed.

The tree pins over 40 ps in cols_1 and skel_1 are the far ends of the branch
lines' first pieces: the repeater inputs there and the heads of the delay
chains that hang on those nets (47.6 ps at clkbuf_fb_clk_core_express_3/A).
Each first piece carried the segment drivers near the middle and up to 12
chain heads. Sharing the chains (share_1) cut the heads but overflowed M6, so
these pins stay open.

Express line
------------

In skel_1 the placement stage fixed the line's four cells before
legalization (pin buffer at x 1.566 um, y 40.23 um; repeater at 105.516 um and
the branch drivers at 207.684 and 209.520 um, all at y 42.12 um). The line to
the middle is two pieces of about 104 um whatever the placement, and none of
its pins is among those over 40 ps (slew_2: 55.2 ps at the branch drivers,
where the second piece had gone down to M4 for 22 um).

Wide rule
---------

ndr_1 gave the rule of double width and spacing to the express and branch lines, the 27
trunk segments and the 284 rib runs. The global route ran its 20 extra
rounds with overflow left and in the 19th began to drop the rule from one net
after another (GRT-0273, 14 nets, the first the east branch line and then the
express line), and the run was stopped. The rule stays on the express and
branch lines alone.

Paths between the branches
--------------------------

The clock report now lists the worst setup paths at SS and hold paths at FF
between the two branches. In skel_1 at global route the worst setup path of
the block is one: u_block_writer.acc_buf[0] under the east branch, launched at
367.7 ps, to u_block_writer.tok_word[29] under the west branch, captured at
292.4 ps, -24.6 ps. The block writer's region (x 130 to 260 um) straddles the
branch point at the core's middle. No register or branch point was moved in
this pass. Moving the branch point to the region's edge would put the whole
writer on one branch but lengthen the other branch by a piece, about one
repeater's delay on the insertion.

Data slew
---------

The net of sign-off's worst electrical pin in clean_6 (u_block_writer.cell_47584/B2,
141.2 ps routed) was 146.5 ps already on clean_6's global routes after both
slew rounds. The parasitics of that net were the same in the repair's files
and in the final one (10.9 fF), and repair_design run again on them found 6
other nets and left this one: its buffering works from its own estimate of
the wire. An AO21x2 of the super-low flavour gave 67.6 ps on the same wire.
The global-route repair now steps the drivers of the nets still over 68 ps up
in drive until the timer sees them under it (on clean_6's global routes: 6
nets, all mended; skel_1: 31 of 33; cols_1: 21 of 24).

Routed trial
------------

route_1 ran the flow's detailed routing on skel_1's global-route database at 8
threads from 13:45. It converged far more slowly than clean_6 (violations
after each pass):

==========  ======  ======  ======  =====  =====  =====  =====  =====
pass        0       1       2       3      4      5      6      7
==========  ======  ======  ======  =====  =====  =====  =====  =====
route_1     76,841  19,742  16,479  4,854  3,478  2,952  2,728  2,492
clean_6     66,482  12,912  10,293  507    28     5      4      4
==========  ======  ======  ======  =====  =====  =====  =====  =====

It was stopped at 16:26 in the ninth pass, so that the landing was not cut,
and no routed database was saved. The violations of pass 7 were shorts (275
on M2, 306 on M3, 181 on M4), end-of-line keep-out (267, 273, 414, 147 on M2
to M5), spacing and cut spacing on M2 to M5; M6 and M7 held 88 together. Their
cause was not analysed. Candidates are the leaf drivers and clock gates placed
exactly under the ribs, with their neighbours pushed aside by the
legalization around them, the column spacing of the rib runs, and the drive
step's larger cells. The next step is a route to the end with the router's
violations mapped by region, beside a route of the same placement with the
tree of clean_6. So the routed share of clock wire on M6 and M7, the routed
clock slew and the routed data slew of the new tree are not known.

Not done
--------

No trial went through the ECO, sign-off or the project's checks after
detailed routing, and no clean run carried the changes. The paths between
the branches were listed but not mended, and the branch lines' first pieces
still carry more load than the 40 ps target allows at global route.
