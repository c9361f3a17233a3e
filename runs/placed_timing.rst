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
