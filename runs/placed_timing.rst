Placed timing at the slow corner
================================

The full RTL of the first synthesis (before the block writer's rework) was placed and repaired
at the slow corner in functional mode, with the clock gates, the 5% derates and the aging of the
slow corner in the constraints, 30 ps of setup uncertainty on clk_core and 60 ps on clk_reg, and
ideal clocks. repair_design first mended slew and capacitance::

    [INFO RSZ-0034] Found 7228 slew violations.
    [INFO RSZ-0039] Resized 5182 instances.
    [INFO RSZ-0038] Inserted 17359 buffers in 7157 nets.

After legalization 284 endpoints missed, the worst by 218 ps, all in the block writer. Setup
repair then took the worst to a few picoseconds::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -218.199 |   -15197.1 |   -37243.6 |    284
        final |       7 |      35 |        2 |      0 |     2 |    -0.0% |    1.019 |   -14125.0 |        0.0 |      0
    stage 3_place: wns -2.3 ps, tns -65.1 ps, whs -0.3 ps

=====================  ==============
figure                 value
=====================  ==============
worst setup slack      -2.3 ps
total negative slack   -65.1 ps
violating endpoints    41, all u_block_writer
cell area              17,809 um2
design area            22,901 um2 (61% of the core, macros included)
SLVT share             6.8% of 124,091 instances
scan                   8 chains of 2,608 to 2,611 flops
=====================  ==============

The worst path starts at the output queue's read pointer oq_rd[0] of the block writer and ends on
block_beat_data[135]. It has 16 levels of logic (680 ps) and then a chain of 12 repeaters
(340 ps) across the writer's region, 166 um wide, to the beat register. The queue read pointer
drives the 256-bit beat multiplexer in the same cycle as the selection logic ahead of it.
The d_delta[1][92] endpoints of the vertex packing miss by 1.7 ps in the same way. The RTL
engineers reworked the block writer since (2,323 flops in place of 5,578).

In the pin channels of this run's floorplan the rows were still 2.5 um long; the floorplan now
leaves them out (ci_flow.rst).

Reworked block writer
---------------------

The RTL with the reworked block writer (23,290 cells, 2,323 flops in the writer, 97,000 cells in
all) was placed in the same flow with the rows out of the pin channels. After repair_design and
legalization, before setup repair::

    stage 3_3_legal: wns -750.8 ps, tns -430191.2 ps, whs -1.3 ps

The worst path runs from u_block_writer.first_buf to u_block_writer.acc_data[0][14] through 17
levels with a data arrival of 1,946 ps against 1,192 ps required, and the next endpoints are the
other bits of acc_data[0] and acc_data[1] and the read pointer rq_rd[0]. That is about 60% over the
period and past what placement repair recovers; the accumulator's input selection needs another
pipeline stage. Setup repair on this netlist was stopped unfinished.

Token-select stage of the block writer
--------------------------------------

The first token's deltas were then registered one cycle ahead (commit e5e3cbb), which took the
subtract out of the packer's cycle without costing a cycle a block. Placement of that RTL, with
the constraints of commit 4e89810 (10 ps more uncertainty between the two clocks), legalized
at::

    stage 3_3_legal: wns -692.7 ps, tns -436747.1 ps, whs -11.2 ps

The worst path now starts at the record queue's read pointer rq_rd[1] and ends on the beat
accumulator's enable (acc_index, acc_data): queue select, two-token decision, byte count, the
crossing test and the accumulator handshake, with 20-load fanout trees on the select lines. Setup
repair mended it within its own estimate::

        final |      30 |     346 |       19 |      5 |    13 |    +0.0% |    0.115 |   -14125.0 |        0.0 |      0
    stage 3_place: wns -6.4 ps, tns -272.0 ps, whs -11.2 ps

=====================  ==========================================
figure                 placed_2
=====================  ==========================================
worst setup slack      -6.4 ps (SS, func, ideal clocks)
total negative slack   -272.0 ps, 100 endpoints, all u_block_writer
worst hold slack       -11.2 ps (ideal clocks; hold is repaired after the tree)
SLVT share             8.5% of 112,925 instances
utilization            47.6% of the fixed core
region densities       0.71 to 0.78 after repair
=====================  ==========================================

The slack is within the 62 ps that the placement stage allows. Two things remain for the clock
tree stage. The writer's token select is the design's worst path with no margin, so the next
RTL change there should split the token decision from the accumulator write. The report lists
4,067 slew misses, all on the buffer trees of the scan enable and the test enable, which the
functional constraints hold constant, so repair in that mode leaves them alone; they need a
repair pass under the shift constraints.
