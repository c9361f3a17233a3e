Duxbury-PBC integration notes
=============================

``duxbury_pbc`` is delivered as one flat ASAP7 hard macro. A chip carries two
instances, one for each geometry pipe. Each instance sits with its north edge
against its culler and its south edge toward the fabric write port. The
register port, clocks, resets and scan enter on the west edge, and the east
edge has no pins. The block is built for AEC-Q100 Grade 1 with a 15-year
mission profile, and its timing is signed off with aging applied.

Ports and registers are given in the interface manual (*Duxbury-PBC
interface*). The floorplan, clock tree and power grid are derived in
*Duxbury-PBC physical plan*. This document gives what the chip must provide
and what it may rely on. Its layout figures are those of run ``clean_6``, the
last routed layout, and the release run replaces them.

Block at a glance
-----------------

=========================  ===================================================
item                       value
=========================  ===================================================
core clock                 ``clk_core``, 800 MHz, the LPDDR5-6400 command
                           clock, synchronous with the fabric
register clock             ``clk_reg``, 400 MHz, divided from ``clk_core``
scan shift clock           100 MHz on both clock pins
modes                      ``func`` and ``shift``
die outline                418.824 x 85.860 um, core 416.664 x 83.700 um
signal layers              M1 to M7, obstructed over the whole outline
signal pins                700, on M4 and M5
supply pins                M7 straps, ``VDD`` and ``VSS``
layers left to the top     M8 and M9, for the top's power grid
instances per chip         two
=========================  ===================================================

Placement
---------

The block is built and checked in orientation R0. It may be mirrored about
either axis, which moves its pin edges with it.

===========  ===========  ===========  ====================  ====================
orientation  north edge   south edge   west edge             east edge
===========  ===========  ===========  ====================  ====================
R0           culler pins  fabric pins  clocks, resets,       no pins
                                       scan, register port
MY           culler pins  fabric pins  no pins               clocks, resets,
                                                             scan, register port
MX           fabric pins  culler pins  clocks, resets,       no pins
                                       scan, register port
R180         fabric pins  culler pins  no pins               clocks, resets,
                                                             scan, register port
===========  ===========  ===========  ====================  ====================

In every orientation the culler faces the edge that carries the ``vtx_*`` and
``tri_*`` pins and the fabric the edge with the ``m_axi_*`` pins. The block
must not be turned by 90 degrees. Its supply pins are vertical M7 straps fed
by the top's horizontal M8 straps, and turned they would run parallel to M8
with no crossing to feed them. Every layer's wires would also run against
its routing direction.

Mirroring changes no wire, so the block's timing and power hold in all four
orientations. No chip-level run has yet placed it in MX, MY or R180. Positions
in this document are in the block's own R0 frame, with the origin at the
south-west corner of the outline, and mirror with the block. Under MX a height
y becomes 85.860 um less y, and under MY an x becomes 418.824 um less x.

The abstract obstructs M1 to M7 over the whole outline. It leaves an opening
of one routing pitch around each pin and each supply strap, so that the top's
router reaches them. The top routes nothing on M1 to M7 over the block and
reaches each pin from outside the outline, on M5 at the north and south edges
and on M4 at the west edge. The pins lie on the block's M4 and M5 tracks, at a
pitch of 0.048 um from a first track 0.012 um from the origin. The top places
the block so that these fall on its own tracks in the chosen orientation.

The block's rows and cells stop 1.08 um inside its outline on every side. No
run has analysed the block beside the top's cells, so these notes give no
halo from analysis. The north budget assumes that the culler's registers
stand at the north pins, and any space that the top keeps free along that
edge is wire inside the culler's 500 ps and the 4 fF load (section Port
timing).

M8 and M9 are not obstructed. They belong to the top, which runs its power
grid there. The block's parasitics were extracted with nothing above M7, so a
top wire over the block adds coupling to the block's M7 clock ribs, signals
and straps that no block run has counted.

Pins
----

The pin positions are fixed by the abstract LEF. The figures are those of run
``clean_6``.

=====  ======  =====  ==========================  ==============================
edge   pins    layer  position (um)               content
=====  ======  =====  ==========================  ==============================
north  196     M5     x 11.580 to 30.300          vertex and triangle streams
south  369     M5     x 249.948 to 322.140        AXI4 write master, the W
                                                  channel at x 280.668 to
                                                  308.508
west   135     M4     y 3.324 to 85.116           clocks, resets, scan, register
                                                  port, ``irq``
east   0
=====  ======  =====  ==========================  ==============================

``clk_core`` enters the west edge at y 43.836 um, within 1 um of the
horizontal centre line where the clock trunk starts, and ``clk_reg`` at
y 46.620 um. Both are on M4. The scan pins of chain i lie in the i-th of eight
equal bands of the core's height, counted from the south (section Scan).
``m_axi_wready`` stands at x 305.340 um among the W pins and
``m_axi_awready`` at x 320.028 um.

Power
-----

The supply pins are the block's M7 straps, 0.544 um wide, which run the full
height of the core from y 1.071 to 84.789 um. There are 39 straps of each net
at a pitch of 10.8 um.

========  ====================================  ==========================
net       strap centres, x (um)                 IR feed points, y (um)
========  ====================================  ==========================
``VDD``   3.104 + 10.8 k, k = 0 to 38           13, 33, 53 and 73
``VSS``   2.080 + 10.8 k, k = 0 to 38           13, 33, 53 and 73
========  ====================================  ==========================

The top's M8 grid must cross the block with ``VDD`` and ``VSS`` straps at
these four heights, a pitch of 20 um, or closer together, with a via array to
every M7 strap of its net at each crossing. The sign-off IR analysis feeds
each net at the 156 points where its M7 straps cross these heights, as ideal
supplies. These points are the feed points of the sign-off configuration.

The static IR drop is held within 2% of the supply on each rail, measured
from the crossings to the cells. The drops of the two levels of the hierarchy
add. The chip's supply budget must therefore carry the block's measured
drop, and the top must budget the drop of its own grid from the bumps to the
crossings on top of it.

=========================  ==============  ======================================
figure                     run clean_6     condition
=========================  ==============  ======================================
power, total               94.3 mW         TT, 0.70 V, 25 C, ``func``, the
                                           bench's ``+test=workload`` run on the
                                           final netlist (3,443 ns), TT
                                           parasitics
power at SS                not analysed
static IR drop, ``VDD``    1.46%, 10.2 mV  at the power above, worst at the
                                           vertex window memory
                                           ``u_vertex_window.g_bank[1].u_hi``
static IR drop, ``VSS``    1.44%, 10.1 mV  the same point
=========================  ==============  ======================================

The activity comes from the zero-delay simulation of the workload, so glitch
power is left out. The memories' power is only what their Liberty views and
the sign-off configuration state, so power and IR drop are estimates. The
workload runs ``clk_core`` at 1.25 ns and ``clk_reg`` at 2.5 ns, the
signed-off periods. Electromigration, the dynamic drop and the power of
``shift`` mode were not analysed (section What was not analysed).

Clocks
------

``clk_reg`` must be the divide-by-two of ``clk_core`` and in phase with it, so
that every second rising edge of ``clk_core`` at the block's pins coincides
with a rising edge of ``clk_reg``. The block times the paths between the two
domains as ordinary synchronous paths, with no synchronizer between them.

The skew between the two clock pins is limited to 10 ps. The block's
constraints add these 10 ps to the uncertainty of every path between the two
clocks, in setup and in hold, and the block was signed off with them.

=======  ======  ============  ==========================  ===================
mode     corner  pin skew      setup between the clocks    hold between the
                                                           clocks
=======  ======  ============  ==========================  ===================
func     SS      10 ps         40 ps into ``clk_core``,    18 ps
                               70 ps into ``clk_reg``
func     TT      10 ps         40 ps, 70 ps                18 ps
func     FF      10 ps         40 ps, 70 ps                18 ps
shift    SS      10 ps         70 ps                       18 ps
shift    TT      10 ps         70 ps                       18 ps
shift    FF      10 ps         70 ps                       18 ps
=======  ======  ============  ==========================  ===================

Chip timing must hold the two pins to this limit at every corner, because the
hand-off timing models show only the paths from and to the pins and hide the
internal paths between the domains. A larger skew cannot be found by timing
the chip against the models and breaks the block's hold margins silently.

=======================  ==========  ==========  ===========================
clock                    setup       hold        note
=======================  ==========  ==========  ===========================
``clk_core``             30 ps       8 ps
``clk_reg``              60 ps       8 ps
into ``clk_core`` from   40 ps       18 ps       includes the 10 ps pin skew
``clk_reg``
into ``clk_reg`` from    70 ps       18 ps       includes the 10 ps pin skew
``clk_core``
both, ``shift`` mode     60 ps       8 ps        10 ns period, 10 ps more
                                                 between the clocks
=======================  ==========  ==========  ===========================

The block's clock trees are built for an insertion delay of 420 ps and a skew
of 80 ps at SS. In run ``clean_6`` the latest ``clk_core`` register missed the
insertion target by 8.8 ps, and the skew over both clocks met its target.
The top balances the culler's and the fabric's clocks against the figures
below, which the release run replaces.

======  ============  ====================  ==================  ===================
corner  clock         sinks, earliest and   mean at the         model, min and max
                      latest (ps)           registers (ps)      tree path (ps)
======  ============  ====================  ==================  ===================
SS      ``clk_core``  370.6 to 428.8        364.1               300.7 to 422.1
SS      ``clk_reg``   384.3 to 402.3        361.8               314.3 to 397.6
TT      ``clk_core``  not reported          276.3               235.5 to 313.1
TT      ``clk_reg``   not reported          259.7               232.7 to 278.4
FF      ``clk_core``  237.8 to 280.2        237.4               195.5 to 276.6
FF      ``clk_reg``   224.3 to 237.3        212.9               185.0 to 235.0
======  ============  ====================  ==================  ===================

All figures are of run ``clean_6`` in ``func`` mode, for a rising clock. The
first column is the project's clock report, the late arrival at every sink
with routed parasitics, which covers SS and FF only. The second is sign-off's
mean arrival at the registers, from which the port budgets count. The third
is what the hand-off models give the top's timer, with the derates applied.
The three are measured differently and do not agree exactly. The top
balances against the models' figures, since its timer reads those. With the
case analysis of the test inputs lifted from the clock gates, ``shift`` mode
has the same arrivals at SS and FF.

Both clocks must run while a reset is asserted. No flop has an asynchronous
reset, so the reset reaches the flops only through clock edges. In ``shift``
mode both clock pins carry the tester's 100 MHz clock in phase.

Culler port
-----------

Both streams are AXI4-Stream style valid/ready on ``clk_core``. The culler
must keep two rules.

#. A triangle is offered only after the transfers of the vertices that it
   names, as the culler last wrote them, have completed.
#. A new record for a slot is offered only after the transfers of all
   triangles that name the slot's previous record have completed.

With these rules the block codes each triangle with the records its slots
held when it was transferred, whatever the backpressure. The block may hold a
vertex write back until older triangles have read the slot. A later triangle
that names the slot, and the triangles behind it, may then be held at
``tri_ready`` low until the write has entered the window. Triangles ahead of
the first one that names the slot are not held, so a culler whose vertex
stream runs far ahead of its triangles keeps the strip rate.

Vertices are accepted in every frame state. Triangles are accepted only in
RUN. ``tri_ready`` falls in the cycle after FLUSH takes effect and stays low
until the next START has cleared the tail pointers. Every triangle
transferred before it falls belongs to the flushed frame.

Fabric port
-----------

The write master is an AXI4 write-only master with a 256-bit data bus. It
relies on the fabric as follows.

==============================  ===============================================
assumption                      consequence
==============================  ===============================================
one AXI ID                      ``m_axi_awid`` is always 0 and ``m_axi_bid``
                                is not checked
responses in order              each B response is matched to the oldest
                                outstanding burst
bursts within 4 KB              the block never issues a burst that crosses a
                                4 KB boundary, so the fabric need not split
byte strobes honoured           a tile entry is one 16-byte beat with half
                                of ``m_axi_wstrb`` set, and the other half of
                                the 32-byte beat must stay unchanged
INCR bursts of 32-byte beats    ``m_axi_awsize`` is 5, ``m_axi_awlen`` 0 to 15
bufferable, modifiable          ``m_axi_awcache`` is ``0b0011``
write data before its address   a burst's beats are offered without waiting
                                for ``m_axi_awready``, up to five bursts ahead
                                of their addresses, as AXI4 allows. A fabric
                                that holds ``m_axi_wready`` low until it has
                                the address, or ``m_axi_awready`` low until it
                                has the data, is served as well
==============================  ===============================================

DONE is set only after every write of the frame has its response, so a
consumer may read the frame's memory image once it sees DONE, provided that a
B response from the fabric means the write is visible to that consumer.

``m_axi_awready`` and ``m_axi_wready`` act inside the block in the same cycle.
They drive the enables of the channel output registers directly, which is why
the W pins are kept together on the south edge under the write master.

Register port
-------------

The register port is an AXI4-Lite slave on ``clk_reg`` with a 12-bit address
and 32-bit data. It serves one access at a time and answers every access with
OKAY. ``irq`` is a level on ``clk_reg`` and needs a synchronizer only if the
interrupt controller runs on another clock. ``s_axil_bready`` and
``s_axil_rready`` act in the same cycle, like the fabric port's readies.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.
An input delay is the time the outside world takes after that clock edge, and
the block holds the rest of the cycle, less the clock uncertainty. The block
was signed off with these budgets in both modes, each against its own period.

====================  ==========  ==============  ==============  ============
edge and pins         clock       outside         inside,         load
                                                  ``func``
====================  ==========  ==============  ==============  ============
north, ``vtx_*``,     clk_core    500 ps in and   720 ps          4 fF
``tri_*``                         out
south, ``m_axi_*``    clk_core    625 ps in and   595 ps          8 fF
                                  out
west, ``s_axil_*``,   clk_reg     1,100 ps in     1,340 ps        8 fF
``irq``, scan data                and out
====================  ==========  ==============  ==============  ============

The hold budget of every port is 0 ps on the outside, in and out. Every input
is modelled as driven by a ``BUFx4_ASAP7_75t_R``. In ``shift`` mode the same
outside delays stand against the 10 ns period with 60 ps of uncertainty. The north budget assumes that the
culler abuts the block, so that its registers drive the pins with no repeater
between them.

Every input is captured in a flop and every output comes from a flop, so a
budget holds only the wire and buffers between the pin and its register. The
exception is the four ready inputs of the outgoing channels. ``m_axi_awready``,
``m_axi_wready``, ``s_axil_bready`` and ``s_axil_rready`` advance their
channel in the same cycle. ``m_axi_awready`` and ``m_axi_wready`` therefore
carry the tightest paths at a pin. Of the 1,250 ps cycle the fabric takes
625 ps and the uncertainty 30 ps, which leaves 595 ps from the pin to the
output registers' enables.

=======  =====================================  ===================================
corner   worst setup slack at a port            worst hold slack at a port
=======  =====================================  ===================================
SS       21.0 ps, ``m_axi_awready``             45.7 ps, ``scan_in[6]``
TT       208.2 ps, ``m_axi_wready``             41.7 ps, ``m_axi_wdata[67]``
FF       288.8 ps, ``m_axi_wready``             11.5 ps, ``scan_in[6]``
=======  =====================================  ===================================

The table gives the flat timing of run ``clean_6``'s layout in ``func`` mode
against these budgets, port by port, as the model check measured it. In the
same run the registers at the ports received ``clk_core`` within 21.8 ps and
``clk_reg`` within 8.2 ps of the mean arrival at SS.

Timing corners and derates
--------------------------

The grade settings are applied by corner in every timing run, so the
sign-off timing includes them. The hand-off models are derived from the same
constraints and carry the derated figures.

=================  ===================  =========================================
corner             checks               derates
=================  ===================  =========================================
SS, 0.63 V, 100 C  setup, hold,         5% on-chip variation on cells and nets,
                   transition           6% late aging on all cells (late cell
                                        derate 1.113)
TT, 0.70 V, 25 C   setup, hold,         5% on-chip variation on cells and nets,
                   transition, power,   no aging
                   IR drop, register
                   clock pins
FF, 0.77 V, 0 C    setup, hold,         5% on-chip variation on cells and nets,
                   transition           6% aging on the late clock's cells, the
                                        capture clock of a hold check (late
                                        clock cell derate 1.113)
=================  ===================  =========================================

The memories have only a typical view, which every corner uses. Their cells
therefore take 10% on-chip variation in place of 5%, early and late, and at
SS their late derate with aging is 1.166.

=======  ======  ===============  ===============
mode     corner  setup, clean_6   hold, clean_6
=======  ======  ===============  ===============
func     SS      +12.8 ps         +27.7 ps
func     TT      +220.7 ps        +15.8 ps
func     FF      +291.6 ps        +3.2 ps
shift    SS      +4,438.1 ps      +27.7 ps
shift    TT      +4,646.9 ps      +15.8 ps
shift    FF      +4,722.4 ps      +3.2 ps
=======  ======  ===============  ===============

Resets
------

Each reset is asynchronous at its pin. Inside the block it passes a two-stage
synchronizer in its own domain, then a replicated register stage. The reset
may be asserted at any time, and the two resets may be released in any order.

==============  =============================  ================================
reset           minimum length                 scope
==============  =============================  ================================
``rst_core_n``  16 cycles of ``clk_core``      the core, both culler streams
                                               and the fabric write port
``rst_reg_n``   8 cycles of ``clk_reg``        the register port, the register
                                               file and ``irq``
==============  =============================  ================================

The fabric's side of the write port must be reset together with
``rst_core_n``. A core reset alone abandons any burst in flight, so a fabric
that is not reset with it waits for write beats that never come.

The window memory keeps stale data through a core reset. After
``rst_core_n`` the culler writes every slot again before a triangle names it,
or is itself reset with ``rst_core_n``.

A register-port reset alone leaves the core running. The frame in progress
completes with the configuration copied at its START, and its DONE or ERROR is
visible in ``STATUS`` once the register port is out of reset.

In ``func`` mode the wire from each reset pin to its synchronizer is bounded
at 1,250 ps and has no hold check. The models carry it as a setup arc alone.
In ``shift`` mode the synchronizers are bypassed, and the reset pins take the
west edge's 1,100 ps on their own clocks. The four-state reset simulation of
run ``clean_6``'s final netlist, with the minimum lengths above, left no
control output unknown after the resets. In that run ``rst_core_n`` met the
reset bypass gate with no buffer at its pin. The flow now buffers every
switching input at its pin, which the release run has to show.

Scan
----

The block has full scan in eight chains, balanced within 10% of each other,
with inputs ``scan_in[7:0]`` and outputs ``scan_out[7:0]`` on the west edge.

============  =======  =============================================
mode          pins     effect
============  =======  =============================================
``func``      both 0   functional operation
``shift``     both 1   chains shift at 100 MHz, every clock gate is
                       open, each reset synchronizer is bypassed to
                       its pin
============  =======  =============================================

``scan_en`` selects shift and ``test_mode`` opens the clock gates and bypasses
the reset synchronizers. Both are held constant in each mode.

Each chain starts on ``clk_reg`` flops, passes through a lockup latch to the
``clk_core`` flops of its band, and returns through a second lockup latch to
``clk_reg`` flops at its end. The ``clk_reg`` flops at both ends give the
``scan_in`` and ``scan_out`` paths the ``clk_reg`` cycle that their budgets
count from. The latches let the chains shift correctly with the skew between
the two trees. Each flop passes its inverted output to the next, so a chain
inverts its data once for each flop.

=====  ===========  ==========  =======  ============  ===========  ===========
chain  scan_in, y   scan_out,   flops    ``clk_core``  ``clk_reg``  out
       (um)         y (um)                                          inverted
=====  ===========  ==========  =======  ============  ===========  ===========
0      10.428       10.524      2,294    2,258         36           no
1      20.988       19.068      2,296    2,259         37           no
2      31.452       24.828      2,295    2,258         37           yes
3      41.916       33.564      2,296    2,259         37           no
4      52.380       47.292      2,295    2,258         37           yes
5      62.844       55.164      2,297    2,260         37           yes
6      73.308       64.860      2,296    2,258         38           no
7      83.772       75.516      2,296    2,259         37           no
=====  ===========  ==========  =======  ============  ===========  ===========

The figures are those of the scan shift simulation of run ``clean_6``'s final
netlist, in which all eight chains shifted their patterns out after their
lengths at 100 MHz. Every chain has two lockup latches, and 18,365 flops are
on the chains. The SRAMs are not in the chains. The flops around them are,
and the block has no memory self-test.

Hand-off views
--------------

``make views`` builds the views from the final routed database, and ``make
signoff`` builds them on its way. The LEF, the timing models and the
constraints are committed under ``views/``, and sign-off compares them with
those just built. The views committed now were built from run ``ring_8``'s
final database (the RTL of commit b6c0950 through the routed ECO and its
hold step), whose sign-off ended SIGNOFF OPEN (27 pins over the 80 ps
transition limit at SS, 16 of them on a clock line), so they are not yet
the views of a signed-off layout.

======================================  =========  =====================================
view                                    committed  content
======================================  =========  =====================================
``duxbury_pbc.lef``                     yes        outline, signal pins, M7 supply straps,
                                                   obstructions on M1 to M7 over the
                                                   whole outline, M8 and M9 free
``duxbury_pbc_func_SS.lib``,            yes        timing models, one for each mode and
``_func_TT``, ``_func_FF``,                        corner
``_shift_SS``, ``_shift_FF``
``duxbury_pbc_func_SS.sdc``,            yes        constraints, one file for each timing
``_func_TT``, ``_func_FF``,                        model, with the port budgets and
``_shift_SS``, ``_shift_FF``                       derates of its corner written out
``duxbury_pbc.v``                       no         final netlist with scan and clock
                                                   tree, without taps, decaps and fill
``duxbury_pbc_power.v``                 no         final netlist with supply pins and
                                                   every cell
``duxbury_pbc_SS.spef``, ``_TT``,       no         extracted parasitics of the final
``_FF``                                            layout
``duxbury_pbc.gds``                     no         the layout of the standard cells and
                                                   wires, with the 14 memories as empty
                                                   cells, since the kit has no layout
                                                   for them
======================================  =========  =====================================

Each timing model comes from a session with its corner alone loaded. The
routed delays are written out, derated early and late as the constraints
derate them, and read back before the model is written, so the model carries
the on-chip variation and aging of its corner.

===========================================  ===========================================
the models contain                           the models leave out
===========================================  ===========================================
setup and hold arcs of every input against   every internal path, including those
its clock                                    between the two clock domains
clock-to-output arcs of every output, late   the skew between the two clock pins, which
and early                                    they assume within 10 ps
the minimum and maximum clock tree path of   the delay of the inputs' driving cell and
both clocks                                  the outputs' loads, which the top counts
a setup arc alone on each reset pin, from    supply pins, which the LEF gives
its 1,250 ps bound
pin capacitances                             power and leakage
the corner's derates, applied                a ``shift`` model at TT
===========================================  ===========================================

The top must not derate the models' arcs again. The models' area attribute,
22,066.7 um2, is not the outline, which the LEF gives. The parasitics of all
three corners come from the kit's one set of extraction rules.

``make model-check`` times each model in a wrapper against the flat timing of
the extracted layout, port by port, and fails a port whose slack differs by
more than 5 ps or 2%. On run ``clean_6``'s layout all five models passed. Of
1,296 port checks in each ``func`` model and 1,288 in each ``shift`` model
none was off, and the largest difference was 4.9 ps, at the hold check of
``s_axil_arvalid`` at SS.

Each constraints file holds the sign-off constraints of its mode for one
corner, in a form that a timer reads with nothing but the views. The clocks
are propagated, and the derates of the corner, aging included, are written
out. The port budgets count from the register whose clock arrival lies
nearest the mean at the registers, as in sign-off (section Port timing), and
the file gives them as delays from the clock edge at the block's pin. Sign-off
times a budget from that register's late arrival in setup and from its early
arrival in hold, for inputs and outputs alike. The files therefore add the
late arrival to the maximum delay of an input and the early arrival to its
minimum delay, and subtract them from those of an output. Comments name each
clock's register and give its two arrivals.

A constraints file is read with the netlist, the parasitics of its corner and
that corner's Liberty: the kit's cells of both threshold flavours (LVT and
SLVT), the kit's regular-Vt INVBUF library for the inputs' driving cell
``BUFx4_ASAP7_75t_R``, and the memories' own views. ``make views`` reads each
file so in OpenSTA, with no environment variable set, and fails if reading
prints a warning or if the setup or hold slack of any port differs by more
than 0.01 ps from that of the sign-off constraints on the same layout. The
derates of the constraints apply to the netlist, and a top that times the
block by its models must not add them.

What was not analysed
---------------------

No check of run ``clean_6`` covers these items, and the chip must not rely on
them.

==================================  ===================================================
item                                state
==================================  ===================================================
electromigration                    No check judges it. The IR run prints the
                                    largest branch current of each grid, 2.53 mA on
                                    ``VDD`` and 2.50 mA on ``VSS`` in run ``clean_6``,
                                    and compares it with no limit.
dynamic voltage drop                The IR analysis is static only.
power at SS and in ``shift`` mode   Power is measured at TT in ``func`` mode only.
glitch power                        The activity has no cell delays, so glitches are
                                    left out.
temperature range                   The kit's corners end at 0 C and 100 C, so the
                                    timing does not cover the whole Grade 1 range.
RC corners                          One set of extraction rules serves SS, TT and FF.
crosstalk                           No run has analysed it.
antenna                             The kit has no antenna rules, so no check ran.
shift paths behind clock gates      With ``test_mode`` at 1 the timer disables the
                                    clock gates' rising ``CLK`` to ``GCLK`` arc, so
                                    in ``shift`` mode the registers behind a gate get
                                    no rising clock edge and their shift paths are
                                    not timed. On a clock-tree database of the
                                    present flow these were 7,588 ``clk_core`` and
                                    190 ``clk_reg`` registers.
capture cycle in test mode          No mode times ``test_mode`` at 1 with ``scan_en``
                                    at 0, and no test patterns or fault coverage
                                    exist.
memory test                         The block has none, and the SRAMs are not in the
                                    chains.
MX, MY and R180                     No chip-level run has placed the block so.
committed views against a rebuild   Run ``ring_8`` built the committed views, so
                                    its comparison was with themselves; a later
                                    clean run makes the first real comparison.
==================================  ===================================================
