Floorplan plan on the real units
================================

Before the top existed, the real units were placed under a top generated from their port names,
to size the regions on real areas. Each region is sized from its cells' area, after the scan swap,
at 65% density under the clearance that the macros leave above it. Four runs decided the plan.

First, with the write master and the box store side by side under the tall memories, the units
under the macro row did not fit::

    Error: floorplan.tcl, 46 plan: the units under the macro row need 20.8 um more width

The box store holds 4,096 flops of the assembler (2,004 um2 once swapped to scan flops) and the
write master 1,119 um2. Under the 42 um tall tail pointer and index memories only 43 um of rows
remain, so both regions came out long. They now share one slot, the write master to the south
over the fabric pins and the box store above it, next to the tile list writer. The slot lies
between the index memories and the tail pointers, where no macro stands, so it has the full
87 um of height.

Second, the search started every region at the clearance of the tallest macro, and the shared
slot, too wide at that height, then reached under the tail pointers and stayed there::

    plan pass 3: side      x  278.75 width 111.94 height 42.94
    plan pass 3: macro groups at 59.67 141.67 223.67 382.62, short 40.9

The first guess now gives the slot the full height and the window and assembler the clearance
of the short memories, and the tail pointers stand flush with the east edge. The plan then fits
with 15.8 um to spare:

=========  ==========  ==========  =========  ======  =======
region     x from      x to        height     area    density
=========  ==========  ==========  =========  ======  =======
west       1.080       9.828       86.67      492.7   0.65
intake     10.368      21.762      86.67      642.3   0.65
strip      22.302      38.556      86.67      915.8   0.65
coder      39.096      59.400      86.67      1145.2  0.65
window     61.506      73.278      63.18      482.7   0.65
assembler  77.652      116.046     63.18      1579.5  0.65
writer     120.420     286.362     42.93      4631.2  0.65
master     290.736     346.032     31.05      1119.0  0.65
boxes      290.736     346.032     55.08      2004.3  0.66
tiles      350.406     432.324     42.93      2285.1  0.65
=========  ==========  ==========  =========  ======  =======

Third, a region next to the first macro was clipped to the macro's clearance, because a macro
within its halo counted as standing over it, and the snapped macro start fell 50 nm inside the
halo. Only an overlap in x now counts, and the macro row starts one site beyond the halo.

Fourth, place_macro lifted the memories 36 nm to 1.09 um above the core's top edge while putting
their pins on track. Such a macro now goes down by whole M4 pitches, so its pins stay on track.
