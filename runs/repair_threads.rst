Repair on one thread and one corner
===================================

On the placed netlist of 110,000 cells, repair_design made no visible progress for over ten
minutes, both inside timing-driven global placement and alone after it. Sampled stacks showed
the main thread inside the incremental delay calculation of each repaired net, mostly waiting in
the thread pool::

    #0  __GI_sched_yield
    #2  sta::GraphDelayCalc::findDelays
    #3  rsz::RepairDesign::repairNet
    #4  rsz::RepairDesign::repairDriver

Inside timing-driven placement the same call built Steiner trees over the 13,000 clock sinks
(pdr::primDijkstra under est::EstimateParasitics::updateParasitics).

The same repair on the same database, with the slow corner alone and four threads, covered
94,000 of 107,737 nets in a minute. Three changes followed. Every session now loads one corner
(the slow one for setup, the fast one for hold in a session of its own), repair_design and
repair_timing run on one thread while placement and routing keep eight, and the 600 nets with
more than 20 loads get a buffer tree by location before repair (the scan enable's tree is built
at the scan swap and rebuilt by location after global placement). Global placement is no longer
timing driven; timing repair follows it instead.

With these, repair_design runs at about 1,000 nets in 1 to 4 minutes over its last 10,000 nets,
where the nets reach the larger fan-in cones, and 30 minutes in all.
