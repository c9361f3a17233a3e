Duxbury-PBC interface
=====================

This manual gives what is seen at the ports and registers of ``duxbury_pbc``,
fully enough to verify the block from. Data formats are in the
*Duxbury-PBC specification*, section Data formats.

Ports
-----

=====================  ===  =====  =========  ====================================
port                   dir  width  clock      use
=====================  ===  =====  =========  ====================================
``clk_core``           in   1                 core clock, 800 MHz
``clk_reg``            in   1                 register clock, 400 MHz, divided from
                                              ``clk_core``
``rst_core_n``         in   1      async      core reset, active low
``rst_reg_n``          in   1      async      register port reset, active low
``scan_en``            in   1                 scan shift enable
``test_mode``          in   1                 test mode (clock gates open, reset
                                              synchronizers bypassed)
``scan_in``            in   8                 scan chain inputs
``scan_out``           out  8                 scan chain outputs
``vtx_valid``          in   1      clk_core   vertex offered
``vtx_ready``          out  1      clk_core   vertex accepted
``vtx_slot``           in   8      clk_core   window slot
``vtx_record``         in   128    clk_core   vertex record
``tri_valid``          in   1      clk_core   triangle offered
``tri_ready``          out  1      clk_core   triangle accepted
``tri_slot0`` to 2     in   8 x 3  clk_core   vertex slots in triangle order
``tri_bbox``           in   32     clk_core   tile box
``m_axi_awvalid``      out  1      clk_core
``m_axi_awready``      in   1      clk_core
``m_axi_awid``         out  4      clk_core   always 0
``m_axi_awaddr``       out  40     clk_core   16-byte aligned, bits 3 to 0 always 0
``m_axi_awlen``        out  8      clk_core   0 to 15
``m_axi_awsize``       out  3      clk_core   always 5 (32 bytes)
``m_axi_awburst``      out  2      clk_core   always 1 (INCR)
``m_axi_awcache``      out  4      clk_core   always 0b0011
``m_axi_awprot``       out  3      clk_core   always 0
``m_axi_awqos``        out  4      clk_core   always 0
``m_axi_wvalid``       out  1      clk_core
``m_axi_wready``       in   1      clk_core
``m_axi_wdata``        out  256    clk_core
``m_axi_wstrb``        out  32     clk_core
``m_axi_wlast``        out  1      clk_core
``m_axi_bvalid``       in   1      clk_core
``m_axi_bready``       out  1      clk_core
``m_axi_bid``          in   4      clk_core   not checked
``m_axi_bresp``        in   2      clk_core   SLVERR or DECERR stops the frame
``s_axil_awvalid``     in   1      clk_reg
``s_axil_awready``     out  1      clk_reg
``s_axil_awaddr``      in   12     clk_reg
``s_axil_awprot``      in   3      clk_reg    not used
``s_axil_wvalid``      in   1      clk_reg
``s_axil_wready``      out  1      clk_reg
``s_axil_wdata``       in   32     clk_reg
``s_axil_wstrb``       in   4      clk_reg
``s_axil_bvalid``      out  1      clk_reg
``s_axil_bready``      in   1      clk_reg
``s_axil_bresp``       out  2      clk_reg    always OKAY
``s_axil_arvalid``     in   1      clk_reg
``s_axil_arready``     out  1      clk_reg
``s_axil_araddr``      in   12     clk_reg
``s_axil_arprot``      in   3      clk_reg    not used
``s_axil_rvalid``      out  1      clk_reg
``s_axil_rready``      in   1      clk_reg
``s_axil_rdata``       out  32     clk_reg
``s_axil_rresp``       out  2      clk_reg    always OKAY
``irq``                out  1      clk_reg    level, high while an enabled event
                                              is pending
=====================  ===  =====  =========  ====================================

Every input is registered at the boundary and every output comes from a
register, except the ready inputs of the outgoing channels
(``m_axi_awready``, ``m_axi_wready``, ``s_axil_bready``, ``s_axil_rready``),
which advance their channel in the same cycle.

Culler streams
--------------

Both streams follow the valid/ready rule of AXI4-Stream: a transfer happens on
a rising edge of ``clk_core`` with valid and ready both high, and once valid is
high its payload holds until the transfer. Ready may fall without a transfer.

The culler must keep two rules:

#. A triangle is offered only after the transfers of the vertices that it
   names, as the culler last wrote them, have completed.
#. A new record for slot ``S`` is offered only after the transfers of all
   triangles that name the slot's previous record have completed.

Slot reuse
~~~~~~~~~~

A triangle is coded with the record that its slot held when the triangle was
transferred. A triangle and a vertex transferred in the same cycle count as
the triangle first. The intake holds a vertex write for slot ``S`` back from the
window while any triangle transferred before the vertex still has to read
``S``. A triangle transferred after such a held vertex that names ``S`` waits
at the intake until the held write has entered the window, and so is coded
with the new record. Triangles keep their order, so those behind it wait
too. A triangle that names no slot with a held write goes on to the strip
builder while the write is held. While a triangle waits, the strip builder
emits with fewer than W entries, so the wait always ends.

The window is not cleared by reset. A slot that has not been written since the
last core reset holds an undefined record, and a triangle that names it breaks
the first rule of the culler.

Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  =================================
case                                         outcome
===========================================  =================================
two vertex writes to one slot                applied in transfer order; each
                                             triangle sees the last write
                                             transferred before it
vertex write and a read of its slot          a triangle transferred before the
                                             write reads the old record, one
                                             transferred after it the new one
two triangles naming one slot                both read the same record; the
                                             second may be coded as a FIFO hit
tail updates of one tile by two blocks       applied in block close order; the
                                             second sees the first's fill count
register write while a frame runs            stored and read back at once;
                                             the core uses the values copied
                                             at START until the next START
START or FLUSH during traffic                see Frame commands
write to a read-only register                ignored, OKAY response
===========================================  =================================

Frame commands
--------------

The frame state is one of IDLE, CLEAR, RUN, FLUSH and STOP.

=========  ===========================================================
state      behaviour
=========  ===========================================================
IDLE       after reset, DONE or an error. ``tri_ready`` is low.
CLEAR      entered by START from IDLE. The configuration is copied, the
           counters are cleared and the 1,024 tail pointers are set to
           their pre-assigned chunks in 256 cycles. ``tri_ready`` is low.
RUN        triangles are accepted, coded and written out.
FLUSH      entered by FLUSH from RUN. ``tri_ready`` is low from the cycle
           after the command takes effect; every triangle transferred
           before then belongs to the frame. The builder drains, the open
           block closes and is written, the tail pointers are dumped, and
           every write's response is awaited. DONE is then set and the
           state returns to IDLE.
STOP       entered from RUN or FLUSH on an error. No new burst is
           started. A burst already started on either channel is
           completed on both, and every response is awaited. The
           pipeline's contents are dropped. ERROR is then set with its
           code and the state returns to IDLE.
=========  ===========================================================

START outside IDLE and FLUSH outside RUN are ignored and set
``STATUS.REJECT``. A write with both bits set counts as START followed by
FLUSH in the same register write: FLUSH is then rejected, because the state is
CLEAR. Vertices are accepted in every state, because the window is not part
of a frame.

START, FLUSH and a W1C of STATUS act within 16 ``clk_core`` cycles of the
write's handshake. No burst is started on either channel later than 8 cycles
after a SLVERR or DECERR response.

Errors, with their codes in ``STATUS.CODE``:

====  ===============================================================
code  cause
====  ===============================================================
1     a write response of SLVERR or DECERR
2     the block region is exhausted: a closed block does not fit
      between its pointer and ``BLOCK_SIZE``
3     the chunk pool is exhausted: an allocation reaches
      ``CHUNK_COUNT``
====  ===============================================================

A block that does not fit is not written. The first error is kept. After an
error the frame's image is not defined beyond this: every write still falls
in the block region, the chunk pool or the dump area, and every burst started
on either channel is completed (with WSTRB zero for beats whose data was
dropped).

Registers
---------

The register port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. Only word accesses are defined; ``s_axil_wstrb`` masks bytes of a write.
Every access gets an OKAY response. An address outside the map reads 0 and
ignores writes. Reads and writes are served one at a time; a read is served
before a write presented in the same cycle.

======  =================  =====  ================================================
offset  name               type   fields
======  =================  =====  ================================================
0x000   ``ID``             RO     0x50424301
0x004   ``CTRL``           WO     bit 0 START, bit 1 FLUSH; reads 0
0x008   ``STATUS``         R/W1C  bits 2:0 state (0 IDLE, 1 CLEAR, 2 RUN,
                                   3 FLUSH, 4 STOP), bit 4 DONE (W1C), bit 5
                                   ERROR (W1C), bit 6 REJECT (W1C), bit 7 core
                                   in reset, bits 11:8 CODE (cleared with ERROR)
0x00C   ``IRQ_ENABLE``     RW     bit 0 DONE, bit 1 ERROR
0x010   ``BLOCK_BASE_LO``  RW     bits 31:5 of the block region base; 4:0 read 0
0x014   ``BLOCK_BASE_HI``  RW     bits 7:0, address bits 39:32
0x018   ``BLOCK_SIZE``     RW     block region size in beats
0x01C   ``CHUNK_BASE_LO``  RW     bits 31:10 of the chunk pool base; 9:0 read 0
0x020   ``CHUNK_BASE_HI``  RW     bits 7:0, address bits 39:32
0x024   ``CHUNK_COUNT``    RW     bits 27:0, chunks in the pool (1024 and more)
0x028   ``GRID``           RW     bits 5:0 TILES_X, bits 13:8 TILES_Y (1 to 32;
                                   a field of 0 or above 32 reads back as written
                                   and is taken as 32)
0x02C   ``DRAIN_IDLE``     RW     bits 15:0, idle cycles before the builder
                                   drains; reset value 64
0x030   ``DUMP_BASE_LO``   RW     bits 31:5 of the tail dump base; 4:0 read 0
0x034   ``DUMP_BASE_HI``   RW     bits 7:0, address bits 39:32
0x040   ``TRIANGLES``      RO     triangles transferred in the frame
0x044   ``VERTICES``       RO     vertices transferred since START
0x048   ``BLOCKS``         RO     blocks closed
0x04C   ``RESTARTS``       RO     restarts emitted by the strip builder
0x050   ``ENTRIES``        RO     tile entries written, links aside
0x054   ``BEATS``          RO     W beats sent
======  =================  =====  ================================================

Reset values are 0 unless given. Bits outside the listed fields read 0 and
ignore writes. DONE, ERROR with CODE, and REJECT are held in the core. Each is
cleared by its W1C and by a core reset, and kept through START and through a
register reset. The counters are cleared at START and by core reset, and wrap
at 2^32. A read returns STATUS and the counters as they stood at most 16
``clk_core`` cycles earlier.

``irq`` is high while (DONE and IRQ_ENABLE bit 0) or (ERROR and
IRQ_ENABLE bit 1).

Resets
------

==============  =============================  ==================================
reset           minimum length                 what it clears
==============  =============================  ==================================
``rst_core_n``  16 cycles of ``clk_core``      the whole core: streams, pipeline,
                                               frame state, counters, the
                                               write master; the window and tail
                                               memories keep stale data
``rst_reg_n``   8 cycles of ``clk_reg``        the register port, the register
                                               file, IRQ_ENABLE and ``irq``
==============  =============================  ==================================

The minimum lengths cover the two synchronizer stages, the replicated reset
register and the longest internal pipeline that must clear (the write master's
output registers), with margin. Both resets may be asserted at any time,
alone or together, and released in any order.

Both clocks must run while a reset is held, because every flop has a
synchronous reset. A reset acts at the fourth rising edge of its own clock
after its pin falls (two synchronizer stages, the reset register, then the
flops). Transfers up to that edge are ordinary transfers, and the reset then
discards them. Before the first reset after power-up the ready and valid
outputs are undefined, and the first reset discards any transfer that they
showed.

While ``rst_core_n`` holds the core in reset, ``vtx_ready``, ``tri_ready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low. A core reset
alone abandons any burst in flight, so the fabric port must be reset with
``rst_core_n``. The register port still answers: ``STATUS`` reads state IDLE
with bit 7 set, the counters read 0, and START and FLUSH are ignored without
REJECT. DONE, ERROR, CODE and REJECT are cleared.

While ``rst_reg_n`` holds the register port in reset, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid``
are low and ``irq`` is low. A register reset alone leaves the core running: a
frame in progress completes with the configuration copied at its START, and its
DONE or ERROR is visible in ``STATUS`` afterwards. A command that was written
but not yet taken by the core when the reset starts is dropped.

The first access after either reset ends is served normally: a transfer in the
first cycle in which a ready is high is taken.
