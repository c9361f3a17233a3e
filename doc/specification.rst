Duxbury-PBC specification
=========================

Duxbury-PBC is the parameter-buffer primitive-block compressor of a tile-based
GPU. It takes the culler's post-transform vertices and triangles, orders the
triangles into strips, codes their vertex references against a recent-vertex
FIFO, packs them into self-contained primitive blocks, and appends each block
to the lists of the screen tiles that it covers. Blocks, tile-list entries and
the final tail pointers are written to memory over one AXI4 256-bit write
master. An AXI4-Lite slave holds the configuration, commands, status and
counters. The block is one flat ASAP7 macro, `duxbury_pbc`, clocked at
800 MHz (`clk_core`) with its register port at 400 MHz (`clk_reg`).

Ports, registers and the behaviour seen at them are given in the interface
manual (*Duxbury-PBC interface*). The integration rules are in
*Duxbury-PBC integration notes*, and the floorplan, power grid and clock
tree in *Duxbury-PBC physical plan*. This manual gives the data formats, the
pipeline and the sizes.

Parameters
----------

=================  =======  ====================================================
name               value    meaning
=================  =======  ====================================================
``STRIP_WINDOW``   12       pending triangles in the strip builder (W), 8 to 16
``FIFO_DEPTH``     32       recent-vertex FIFO entries
``BLOCK_TRIS``     64       triangles in one block
``BLOCK_VERTS``    128      vertices in one block
``FOOTPRINT``      32       tiles in one block's footprint rectangle
``TILES``          1024     tail pointers, a grid of up to 32 x 32 tiles
``CHUNK_ENTRIES``  64       16-byte slots in a 1 KB chunk (63 entries and a link)
=================  =======  ====================================================

The parameters are set in ``pbc_pkg`` and never overridden at an instance.

Data formats
------------

Vertex record
~~~~~~~~~~~~~

A vertex record is 128 bits: ``x`` in bits 31:0, ``y`` in 63:32, ``z`` in
95:64 and the attribute word in 127:96. Positions are signed 32-bit
integers. The attribute word is carried unchanged.

Triangle
~~~~~~~~

A triangle names three window slots (``tri_slot0`` to ``tri_slot2``, its
original vertex order) and a tile bounding box ``tri_bbox``: ``xmin`` in bits
7:0, ``ymin`` in 15:8, ``xmax`` in 23:16 and ``ymax`` in 31:24, in tile units,
inclusive. The box is clipped to the programmed grid (``GRID.TILES_X``,
``GRID.TILES_Y``): ``xmax`` is lowered to ``TILES_X - 1`` and ``ymax`` to
``TILES_Y - 1``. A clipped box with ``xmin > xmax`` or ``ymin > ymax`` is empty.
A triangle with an empty box is still coded into a block, but appears in no
tile list. The box area is ``(xmax - xmin + 1) * (ymax - ymin + 1)`` tiles of
the clipped box.

Strip order
~~~~~~~~~~~

The strip builder keeps the trailing edge as an ordered pair of slots
``(e0, e1)``, with ``e1`` the newer, and a valid bit. It holds up to W pending
triangles in arrival order. Each emit picks one entry:

#. If the edge is valid, the oldest entry whose three slots are distinct and
   include both ``e0`` and ``e1`` is emitted as a *strip step*. Its third slot
   is the new vertex ``n``. The edge becomes ``(e1, n)``.
#. Otherwise the oldest entry is emitted as a *restart*. The edge becomes
   ``(slot1, slot2)`` of that triangle. An edge whose two slots are equal
   matches no entry.

The builder emits when it holds W triangles. It also emits with fewer while it
drains, which it does from FLUSH until it is empty, and from the second cycle
after ``DRAIN_IDLE`` consecutive cycles in which the builder has taken no
triangle, offered or not, until it takes one again. It also emits with fewer
while a held slot write keeps a triangle waiting at the intake or keeps the
vertex intake full, up to the cycle in which the write enters the window, so
that the held write is released (interface manual, section Slot reuse). The
edge is cleared at START, at reset, and when a vertex write for a slot equal
to ``e0`` or ``e1`` enters the window, because the edge is matched by slot
number and would otherwise join the next triangle to the slot's old vertex.

Reference codes
~~~~~~~~~~~~~~~

The coder keeps a FIFO of the 32 most recent new vertices of the open block,
as pairs of slot and block-local index. Position 0 is the newest. A reference
to slot ``s`` is looked up among the valid entries, newest first.

- A hit at position ``p`` is coded as ``0`` followed by ``p`` in five bits. The
  FIFO does not change.
- A miss is coded as ``1``. The vertex takes the next block-local index, its
  record is appended to the block's vertex section, and it is pushed at
  position 0. The entry at position 31 falls out.

A vertex write for slot ``s`` invalidates every FIFO entry of slot ``s``.
An invalidated entry keeps its position, so a hit position counts every entry
pushed since, valid or not, as a decoder does. The FIFO is empty at the start
of each block.

Each triangle is coded as

==========  =======  ========================================================
field       bits     meaning
==========  =======  ========================================================
kind        1        0: strip step, 1: full triangle
perm        3        bits 1:0, the position (0 to 2) of the triangle's newest
                     vertex; bit 2, set when the two other vertices stand in
                     the order (e1, e0)
refs        1 to 18  one reference (strip step) or three (full)
==========  =======  ========================================================

Fields are emitted least significant bit first, in the order of the table.
A reference is its flag bit followed by the five position bits, least
significant first.

A strip step codes only ``n``. Its perm gives the position of ``n`` among the
triangle's slots and the order of ``e0`` and ``e1`` in the other two positions.
A full triangle codes all three references in the triangle's order, coded one
after the other, so the second reference can hit a push of the first. Its perm
names the next edge in the same way: the edge after it is ``(b, a)`` where
``a`` is the vertex at position ``perm[1:0]`` and ``b`` is the later (perm
bit 2 clear) or the earlier (bit 2 set) of the two others. A restart is coded
with perm ``0b010`` (newest at position 2, the others in order), which gives
the edge ``(slot1, slot2)``.

A block must decode on its own, because a tile lists blocks separately. The
first triangle of every block is therefore coded as a full triangle against
the emptied FIFO, with three new vertices unless two of its slots are equal,
whatever the builder emitted. When the builder emitted a strip step, the perm
of that full code gives the builder's new edge, so the next strip step decodes
against the same edge.

A triangle with repeated slots is never a strip step. It is coded as a full
triangle, and a repeated reference hits the push of its first occurrence.

Block close rules
~~~~~~~~~~~~~~~~~

Before a triangle is coded, the open block is closed (and a new one opened)
when it holds at least one triangle and any of these holds:

- it holds 64 triangles;
- its vertex count plus the triangle's largest possible count of new vertices
  (one for a strip step, three for a full triangle) exceeds 128;
- the union of its footprint and the triangle's clipped box covers more than
  32 tiles;
- the triangle's own clipped box covers more than 32 tiles (a *large
  triangle*), or the open block holds a large triangle.

A large triangle therefore always stands alone in its block. FLUSH closes the
open block after its last triangle. The footprint of a block is the smallest
rectangle that holds the clipped boxes of its triangles. Empty boxes do not
change it.

Position width
~~~~~~~~~~~~~~

The block anchor is the record of block-local vertex 0. The delta of a vertex
is its ``x``, ``y`` and ``z`` minus the anchor's, each as a 32-bit difference
modulo 2^32 read as a signed number. The block width ``w`` is the smallest of
8, 16, 24 and 32 bits in which every delta of every vertex of the block fits
as a signed number. A decoder adds the sign-extended delta to the anchor modulo
2^32.

Block layout
~~~~~~~~~~~~

A block is a run of 32-byte beats at a beat-aligned address in the block
region. Blocks are placed one after the other from ``BLOCK_BASE`` in the order
in which they close, starting again at ``BLOCK_BASE`` at every START. The *block pointer* is the block's offset from
``BLOCK_BASE`` in beats.

Beat 0 is the header:

==========  ==========================================================
bits        field
==========  ==========================================================
7:0         triangle count, 1 to 64
15:8        vertex count, 1 to 128
17:16       width code, ``w / 8 - 1``
23:18       zero
31:24       index word count
127:32      anchor ``x``, ``y``, ``z`` (bits 63:32, 95:64, 127:96)
159:128     footprint, as a box (``xmin`` in 135:128 and so on); all four
            fields 0xFF when every box of the block is empty
167:160     vertex section beats
175:168     index section beats
255:176     zero
==========  ==========================================================

The vertex section follows. Vertex ``i`` is the ``3w + 32`` bit field
``{attribute, dz, dy, dx}`` (``dx`` lowest) at bit offset ``i * (3w + 32)`` of
the section, where bit ``k`` of the section is bit ``k mod 256`` of beat
``k / 256``. Vertex 0 is included, with zero deltas. Bits after the last
vertex are zero.

The index section follows the vertex section. Its code stream, the triangles'
codes in order, is packed into 32-bit index words, code bit ``k`` at bit
``k mod 32`` of word ``k / 32``, and word ``j`` lies at bits
``32 (j mod 8) + 31 : 32 (j mod 8)`` of section beat ``j / 8``. Unused bits
and words are zero.

A block of ``V`` vertices and ``I`` index words therefore takes
``1 + ceil(V (3w + 32) / 256) + ceil(I / 8)`` beats.

Tile lists
~~~~~~~~~~

The grid numbers tile ``(x, y)`` as ``id = 32 y + x``, whatever its programmed
width. Each tile owns a list of 16-byte entries in 1 KB chunks of the chunk
pool. Chunk ``c`` lies at ``CHUNK_BASE + 1024 c``, and slot ``s`` of it at
``+ 16 s``. Chunks 0 to 1023 are pre-assigned: tile ``id`` starts in chunk
``id``. Chunks from 1024 up to ``CHUNK_COUNT - 1`` are allocated in order as
lists grow, from 1024 again at every START.

A tail pointer holds a 28-bit chunk index and a 6-bit fill count (0 to 63),
the number of entries in that chunk. START sets every tile's tail to
``(id, 0)``. An entry is appended as follows. With a fill count below 63 the
entry is written at slot ``fill`` and the count rises by one. With 63, the next
pool chunk ``c'`` is taken, a link entry is written at slot 63 of the full
chunk, the entry is written at slot 0 of ``c'``, and the tail becomes
``(c', 1)``.

==========  ======================================================
bits        entry
==========  ======================================================
63:0        triangle mask, bit ``t`` for the block's triangle ``t``
95:64       block pointer
127:96      zero
==========  ======================================================

A link entry holds the next chunk index in bits 27:0 and zero elsewhere.
An entry is written as one beat (AWLEN 0, AWSIZE 5) at its own address; bytes
15:0 of the beat carry it when address bit 4 is 0 and bytes 31:16 when it is 1,
and WSTRB enables only those 16 bytes.

For each closed block the tile list writer walks the footprint row by row
(``y`` from ``ymin``, and within a row ``x`` from ``xmin``). For each tile it
builds the mask of the block's triangles whose clipped box covers the tile.
A tile with an empty mask gets no entry. Entries of one block, and chunk
allocations, follow the walk order, and blocks follow their close order.

At FLUSH the 1,024 tail pointers are dumped from ``DUMP_BASE``, four to a beat:
tile ``id`` at bits ``64 (id mod 4) + 63 : 64 (id mod 4)`` of beat ``id / 4``,
as ``{30'b0, chunk, fill}``. A decoder walks each tile's list from its
pre-assigned chunk to its dumped tail.

Memory image
~~~~~~~~~~~~

A frame writes exactly the bytes named above: each block's beats (every byte
strobed), the entries and links of the tile lists, and the dump. It writes
nothing else. The order between block beats, tile entries and the dump is free
within the frame, since DONE is raised only after every write has its
response.

Pipeline
--------

All of the pipeline runs on ``clk_core``. The units and their order:

=========================  ========================================================
unit                       job
=========================  ========================================================
``pbc_intake``             input registers and skid buffers for both streams,
                           window write buffer, slot-reuse hold
``pbc_vertex_window``      256 records in two banks by slot parity (slot bit 0),
                           each two ``fakeram7_128x64`` side by side; coder reads
                           have priority and the write buffer drains into a free
                           bank
``pbc_strip_builder``      W entries, edge match, oldest-first select
``pbc_ref_coder``          close decision, FIFO lookup and push, window reads,
                           codes
``pbc_block_assembler``    vertex ring of 256 records 3 and up (two pairs of
                           ``fakeram7_128x64``), two block buffers: records 0
                           to 2 in flops, index words (one ``fakeram7_256x32``
                           each), 64 boxes in flops, header fields and width
``pbc_block_writer``       header, vertex section at the block's width, index
                           section
``pbc_tile_writer``        footprint walk, masks, tail pointers (four
                           ``fakeram7_256x34``), chunk allocation, START clear,
                           dump
``pbc_axi_master``         AW, W and B channels, output queue, bursts within 4 KB,
                           outstanding count
``pbc_frame_ctrl``         frame state (IDLE, CLEAR, RUN, FLUSH, STOP),
                           configuration copy taken at START, status and counters
``pbc_regs``               AXI4-Lite slave on ``clk_reg``, registers, interrupt
=========================  ========================================================

Window banks
~~~~~~~~~~~~

Slot ``s`` lies in bank ``s[0]`` at address ``s[7:1]``. Each bank has one port.
In each cycle a bank serves either a coder read or one write from the write
buffer. The write buffer holds at least two records, drains the oldest entry
whose bank no read uses in that cycle, and answers a read of a slot that it
holds with its newest record. A vertex write enters the window (and clears
the edge or FIFO entries of its slot) when it enters the write buffer.

Tail banks
~~~~~~~~~~

Tile ``(x, y)`` lies in tail bank ``(x + y) mod 4`` at address
``8 y + x / 4``. Consecutive tiles of a row and of a column therefore fall in
different banks. The walk reads the tails of the whole footprint (at most 32)
first, four a cycle where the banks allow, then writes the entries and the
tails back. The walks of consecutive blocks run one after the other, so a
tile updated by two blocks is read by the second walk only after the first
has written it back. The footprint-bound strip, whose walks are longest,
still stays within its bound (section Throughput). A large triangle's walk reads,
appends and writes back one tile a cycle along its box.

Throughput
----------

Along a strip the builder emits one triangle a clock, and the coder codes one
new vertex a clock with one window read. The intake writes the new vertex in
the same cycle, and the write buffer (three entries) drains it into whichever
bank the read leaves free. A culler that allocates slots in order alternates
the banks and keeps the full rate at every W and every distance between write
and read. Slots all of one parity put every read and write in one single-port
bank, which halves the rate. A restart needs three window reads and costs up
to two more cycles, as does a read that meets a write of the same bank when
the write buffer is full. The intake's triangle skid buffer holds
two triangles beyond what its registered ready needs. It absorbs a restart's
two cycles only when idle cycles at the triangle port have emptied it, so
along a strip offered at one triangle a clock each restart's two cycles reach
the port. W changes the strip length, not the rate.

Write-out of a 64-triangle strip block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block of 64 strip triangles has 66 vertices (three for its first triangle
and one for each other), and its assembly takes 64 clocks. A restart after
the first triangle adds two vertices and two clocks, so a block with ``R``
restarts has 66 + 2R vertices, at most 128 (R <= 31), and takes 64 + 2R
clocks. Records 0 to 2 of a block are held in the header flops of its block
buffer. Records 3 and up of every block go, in order, into a vertex ring of
256 records, even ring addresses in one pair of ``fakeram7_128x64`` and odd
ones in the other. During write-out the writer reads a block's records 3 to
65 + 2R back in the same order, one a clock, which takes 63 + 2R clocks.

Each pair is single-port. A read has priority, and the assembler's writes wait
in a queue of two records and go to the pair that the read leaves free. While
both stream at one a clock, a read and the head of the queue meet on one pair
at most once, after which the head takes the other pair every clock, so the
queue never holds more than two records and the assembler never waits for a
write. A read waits only for a record that is still in the queue.

The reads of a block need not end before later blocks are assembled. The
first token of a block (records 0 to 2, the vertex count and the width) is
taken from the header flops as soon as the block closes, which hands the block
buffer back before the vertex section reaches the block. A block's reads start
after those of the block before, and each block's reads take one clock less
than its assembly, so the write-out falls behind by at most
2 x (R(n) - R(m)) - (m - n) clocks over blocks ``n`` to ``m``, at most 61
clocks. The ring then holds about one block's records (at most 125 in the
back-end unit bench's runs of the most restart-heavy patterns), and the
assembler would wait only at 236. Each restart
therefore costs its two clocks once, whatever the restart counts of the blocks
around it. The index words go to their own memory and the boxes to flops, so
the tile walk and the index section do not wait for the vertex section.

At a width of 16 bits a vertex takes 80 bits, so 66 vertices take
ceil(66 x 80 / 256) = 21 beats. The codes take 7 + 63 x 5 = 322 to
7 + 63 x 10 = 637 bits; along a plain strip of new vertices they take
322 bits, 11 words and 2 beats. The longest code stream of any block,
64 full triangles of hits, is 7 + 63 x 22 = 1393 bits, 44 words and 6 beats. With the header, the block is 24 beats, and each tile
of its footprint that some triangle covers adds one entry beat. The W channel
carries one beat a clock, so the strip rate holds while

    24 + (tile entries of the block) + (links) <= 64

that is, for up to about 40 tile entries a block, at any width up to 16 bits.
A block at 32 bits takes 1 + 33 + 2 = 36 beats and holds the rate up to
28 tile entries.

Beyond this envelope the write port sets the rate. A strip along one tile row
adds a tile with nearly every triangle, so its blocks close on the 32-tile
footprint after about 32 triangles and take 1 + 11 + 1 + 32 = 45 beats for
32 triangles, about 1.4 clocks a triangle. The bench measures both cases
(`FIGURE strip_cycles_per_triangle` on the envelope workload, and a rate
printed by the footprint-bound run, which must stay within 1.5 clocks a
triangle).

Walk rate
~~~~~~~~~

A footprint of ``T`` tiles is read in ``ceil(T / 4)`` cycles when its tiles
spread evenly over the four banks, which holds for every row of four or more
tiles and every column of four or more, since consecutive tiles of a row or a
column fall in consecutive banks. A 2 x 16 box also spreads evenly (eight tiles
in each bank), but its two rows put two tiles of one group of four in the same
bank, so the reads are scheduled by bank, not by position. The entries and
write-backs then take one cycle a tile. A 1 x 32 column therefore takes about
8 + 32 cycles, not the 64 that one bank would need.

Clocks, resets and modes
------------------------

``clk_reg`` is the SoC's divide-by-two of ``clk_core``, rising with every
second rising edge of ``clk_core`` at the block's pins. The constraints
describe it as a clock of twice the period in phase with ``clk_core``, so
paths between the two domains are timed as synchronous paths. Commands pass
from ``clk_reg`` to ``clk_core`` as toggles and status returns as levels, so
no pulse has to be caught on a particular edge.

Each reset is asynchronous at its pin and passes a two-stage synchronizer in
its own domain, then one register stage that is replicated for fanout. Every
flop has a synchronous reset or none. The reset paths and the effects of a
reset of one domain alone are in the interface manual, with each reset's
minimum length.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clock ports carry
the tester's 100 MHz clock in phase, every clock gate is open through its test
enable and each reset synchronizer is bypassed to its pin. In ``func`` mode both
are 0.

Clock gating
~~~~~~~~~~~~

Register groups with a shared enable (boxes, strip entries, FIFO entries, block
headers, AXI buffers and the register file) are clocked through
``pbc_clock_gate``. Its test enable is ``test_mode | scan_en``. The domain's
synchronous reset is ORed into the functional enable, since a gated register
would otherwise see no edge during reset.

Size
----

The plan counted about 10,300 flops and 42,000 cells at synthesis, 48,000
placed. The design as built is about twice that, and the size below replaces
the plan. It comes from the synthesis of the frozen RTL (commit 22f25da) at
W = 12 with the flow's script (low-Vt cells, every flop a DFFHQN with its
output inverter); the memories are counted in the unit that holds them.

========================  =======  =======  ===========  ===================
unit                      flops    cells    area (um2)   memories
========================  =======  =======  ===========  ===================
intake                    932      4,371    592
vertex window             557      4,282    1,938        4 x 128x64
strip builder (W = 12)    1,146    6,094    872
reference coder           1,396    8,603    1,095
block assembler           6,189    22,520   5,389        4 x 128x64,
                                                         2 x 256x32
block writer              3,085    25,679   3,048
tile list writer          2,648    17,176   3,700        4 x 256x34
write master              1,724    7,961    1,033
frame control             409      2,060    257
registers                 293      1,603    208
top and synchronizers     6        19       3
total                     18,385   100,368  18,133
========================  =======  =======  ===========  ===================

The block assembler's two banks of 64 boxes are 4,096 flops, and every unit
carries the registers that its 800 MHz pipeline needs, so no choice of W
within 8 to 16 (about 250 cells an entry) brings the count near the plan.
W therefore stays at 12. Placement adds about 14,000 buffers for slew and
fanout.

The present design (commit b6c0950) synthesises to 105,079 cells and 19,774
flops with the flow's script (105,065 cells in sign-off's count). Its final
layout, run ring_8, has 131,126 placed cells in sign-off's count.

RTL freeze
----------

The RTL was frozen at commit 22f25da, whose block writer registers the token
ahead of the packer. From then on an RTL change needs a reason from a report,
a review or a failing test, and the reason goes into the commit. The outline
follows from the frozen RTL at 52% starting utilization and 5:1: a core of
416.664 x 83.700 um and a die of 418.824 x 85.860 um (Duxbury-PBC physical
plan, section Outline).

Changes since the freeze:

===========  ===============================================  ================================
commit       change                                           reason
===========  ===============================================  ================================
9bcbc1a      write master drives ``m_axi_awaddr[3:0]`` as 0   sign-off's random comparison of
             and holds bits 39 to 4 only                      the final netlist with the RTL
                                                              (four unmatched registers)
8581726      write master issues W without waiting for        unit bench: a slave that raises
             ``m_axi_awready``, and each source has a skid    AWREADY only with WVALID got no
             register behind its registered ready (1,704 to   beat, and sources idle a cycle
             2,700 flops and 1,021 to 1,385 um2 with the      after each burst left W idle in
             unit synthesized alone)                          725 of 2,900 cycles
247973f      block records 3 and 4 in header flops, a sealed  a restart along a strip cost
             buffer takes the next block's header records     four cycles instead of two
eb341bd      a vertex release holds back only the dispatch    the writer stayed a cycle late
             of its own buffer                                after a restart, so later
                                                              restarts stalled again
514def7      tile list writer releases the block buffer once  32-bit envelope at 1.0036
             the walk's last mask is built, ahead of the      cycles a triangle: a block whose
             walk end                                         vertex section splits at 4 KB
                                                              took a W slot from the tile
                                                              entries, and the release waited
                                                              for the last entry's queue room
58d113d      vertex records 3 and up in one ring of 256       a restart was paid twice when a
             records over both memory pairs, records 3 and    block held more restarts than
             4 out of the header flops, and the first token   the blocks after it: 2.8485
             taken from the header flops when its block       cycles a restart with two
             closes                                           restarts in one block and two
                                                              blocks without, 2.3210 at random
7960067      block writer picks the anchor of a buffer with   Icarus does not elaborate the
             constant indices (the synthesized netlist is     variable index before a part
             that of 58d113d byte for byte)                   select, so the four-state reset
                                                              simulation of the RTL did not
                                                              compile
d7be687      the block assembler's ring-empty flag to the     worst path at the global route
             block writer (``vertex_read_hold``) is a         of run ``ring_1``: the flag's
             register taken from the pointers' next values;   comparison, the writer's read
             it equals the comparison of the pointers in      issue and the vertex memory
             every cycle, so the cycles are unchanged         address in one cycle (-31.0 ps
                                                              after repair, about 680 ps of
                                                              wire repeaters)
b6c0950      a triangle waits at the intake only for the      a vertex write held for its
             vertex writes transferred before it to the       slot's last reader stopped
             slots that it names (a wait mark for each        every later triangle: 408
             vertex ahead of it)                              cycles of ``tri_ready`` low
                                                              over 2,000 strip triangles with
                                                              the vertex stream a window ahead
                                                              (``+test=strip``)
===========  ===============================================  ================================
