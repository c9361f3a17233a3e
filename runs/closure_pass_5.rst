Closure pass 5
==============

This pass changed the RTL for four faults found against the requirements and
the AXI protocol, added the bench runs that show each of them, and ran a clean
``make route`` and ``make signoff`` of the result (run ``clean_12``). The
layout of ``clean_10`` was not signed off and its build folder was lost with
its machine, so nothing carries over from it but the flow.

RTL changes and their tests
---------------------------

Each change has a row in the specification, section RTL freeze. The bench
runs were written from the specification and the interface manual and were
seen to fail on the RTL of commit 8674b79 before the change.

=====================================  ============================  ==========================
case                                   before (8674b79)              after (d889852)
=====================================  ============================  ==========================
WVALID-first slave (``+test=image``)   hang: ``awvalid 1 wvalid 0``  same image as an ordinary
                                       for 20,000 cycles             fabric
beats-first slave (``+test=image``,    hang                          same image
``+test=random``)
restart every 108 triangles            3.3750 extra cycles a         2.0000
(``strip_restart_extra_cycles``)       restart
bank conflict inside a strip           1.1354 a conflict             1.1354
(``strip_conflict_extra_cycles``)
32-bit envelope, 36 beats and 28       1.0049 cycles a triangle      1.0000
entries (``envelope32_...``)
footprint-bound strip                  1.4641                        1.4234
=====================================  ============================  ==========================

The write master (commit 8581726) loaded a burst's beats only after its
address handshake, so a slave that waits for WVALID before AWREADY, which AXI
allows, hung the first burst. It now offers the beats on W at once, up to
five bursts ahead of their addresses, and an abort completes every burst
started on either channel on both. The same commit gives each source a skid
register behind its registered ready, so that the arbiter picks among the
beats present in the same cycle instead of granting a source a cycle ahead.

A block holding a restart has 68 vertices. With records 0 to 2 in flops the
block writer's 65 reads overran the next block's 64-cycle assembly, and the
restart was paid a second time two blocks later. Records 0 to 4 are now in
flops (commit 247973f), and a vertex release holds back only its own
buffer's dispatch (eb341bd). The bound that remains is in the specification
(section Write-out of a 64-triangle strip block).

At the 32-bit envelope the last loss was in the tile list writer: at a block
whose vertex section splits at a 4 KB line the W order changes, the last
tile entry waited three cycles for queue room, and the buffer release that
waited for it came one cycle late. The buffer is now released once the
walk's last mask is built (commit 514def7).

The bank conflict figure was first printed as 3.5 by a count of two
conflicts a period; the specification's bank rule over the bench's write
order forces six, and the design holds the vertex port, never a coder read,
about 7.1 cycles a period for them (1.1354 a conflict).

Sign-off's function checks on commit 8d5f4b8 (``.ci/run`` from a fresh clone
with no HOME, 4 threads, 9 min 57 s): bench 16 of 16, coverage pass,
mutants pass with the same five survivors under the new draw's numbers
(0, 4, 101, 102, 105).

Run ``clean_12``
----------------

``make route`` of commit d889852 from a fresh clone with an empty build
folder at 14 threads (from 19:08), then ``make signoff`` in the same clone
moved to commit 945e280, which changes only the views stage (hand-off
constraints).

Synthesis gives 103,607 cells and 18,569 um2 (commit 8674b79: 100,239 cells);
the write master's skid registers and the two header records add about
1,500 flops. The global route after repair holds 125,808 instances.

The first global route ended its 20 extra rounds with 107 gcell overflows,
all of them one or two tracks on the clock lines' wide-rule pieces (M6 35,
M7 69, M2 3; ``clean_10``: none), with no rule dropped (no GRT-0273)::

    M6              664436        229089           34.48%             1 /  0 / 35
    M7              584323         28752            4.92%             0 /  2 / 69
    Total          4699950       1682365           35.80%             2 /  2 / 107

The slow-corner repair on the global routes ended at -39.1 ps, on a new
path of the write master: ``m_axi_awready`` (625 ps of input budget, three
hold buffers) through the address handshake's fan-out of 20 loads to the
counter of how far W leads AW (``u_axi_master.lead[1]``)::

    u_axi_master.lead[1]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L) 1498.65 1537.79  -39.13 (VIOLATED)
    u_axi_master.lead[0]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L) 1484.86 1505.73  -20.87 (VIOLATED)
    u_block_writer.tok_word[77]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L) 1566.08 1569.68   -3.60 (VIOLATED)

The detailed route started with these, since both are small and local.

The detailed route ended with no violation after 15 passes (21:11;
``clean_10``: 46 passes)::

    65674 14390 11237 1302 509 462 364 259 258 137 42 9 5 5 0

The ECO's swaps took the slow corner from -77.2 ps on the routed parasitics
to +12.6 ps (262 cells for setup, 153 for slew), and 53 delay buffers on the
routed wires took hold at FF to +4.1 ps::

    stage 5_2_eco_before: wns -77.2 ps, tns -642.7 ps, whs 26.1 ps
    stage 5_2_eco_slow: wns 12.6 ps, tns 0.0 ps, whs 26.2 ps
    eco hold: 53 delay buffers for hold on the routed wires, worst 4.1 ps
    stage 5_2_eco_fast: wns 282.4 ps, tns 0.0 ps, whs 4.1 ps
    stage 5_2_eco_route_before: wns -29.1 ps, tns -48.6 ps, whs 26.2 ps

The routed ECO then stopped twice on its own guide check before it routed
anything. The incremental global route, opened after the repairs, gives the
nets to reroute no new guides (record *Closure pass 4*), and the ECO boxes
a net whose pins its old guides do not cover. First 64 of 311 nets to
reroute spanned more than the 20 um that the box was allowed (up to
79.2 x 29.1 um, ``u_block_assembler.g_mem[1].u_vertex_hi.rdata[25]``); the
box is now allowed up to 100 um (commit a4b1081, ``tests/eco_guides`` with
a net over 20 um routed and the stop seen at a 20 um limit). Then nine port
nets stopped it (``m_axi_awready``, ``tri_valid`` and others, whose input
buffers took hold buffers); a port's net now gets the box on M5 as well,
the layer of the north and south pins (commit 2a96976; the small block of
``tests/eco_guides`` has no port, so this case is not tested there). Each
attempt ran the ECO again from the routed database, about 20 minutes.

With both fixes the guide check passed (207 of 311 nets boxed) and the
ECO's detailed route ran. Its first session stopped on one pin without an
access point (DRT-1231), as in earlier runs, and the second did not
converge. Its passes took six minutes each, mostly on one thread, and the
count stood at 74 from the ninth pass on, stopped by hand at 22:39::

    2740 383 308 152 105 102 93 87 74 74 74

    Viol/Layer          M2     V2     M3     V3     M4     V4     M6
    CutSpcTbl            0      0      0      3      0      1      0
    EOL                  3      0      0      0      1      0      0
    Metal Spacing        3      0      0      0      0      0      0
    Min Width            0      0      0      0      0      0      2
    Rect Only            0      0      0      0      0      0      3
    Short               27      1      9      0      3      0      0
    eolKeepOut          12      0      0      0      6      0      0

Most are shorts and end-of-line keep-outs on M2, the busiest layer (52% at
the first global route), which the boxes of the rerouted nets offer with
M1, M3 and M4 but no upper layer. The boxes stand in for the guides that
the incremental global route does not give; the cause of that is still
not known.

A trial in a copy of the build folder (``clean12c``, 8 threads, not
committed) opened no incremental route and ran a full global route in the
ECO session after the repairs instead. It gave the nets no better guides:
96 of the 311 nets to reroute still had a pin outside their guides and were
boxed. Its ECO detailed route converged further but not to the end, and it
was stopped at 23:33 to land::

    2392 271 197 109 96 79 78 78 40 40 40 38 38

    Viol/Layer          M2     M3     M4     M6
    Min Width            0      0      0      2
    Rect Only            0      0      0      3
    Short               27      4      2      0

The five M6 markers (minimum width and rectangle-only) appear in both
attempts; M6 carries the clock lines' wide rule, and which net they lie on
was not read.

What is open
------------

``clean_12`` did not reach sign-off, so no check of sign-off has measured
the present RTL's layout. The next step is the guides of the routed ECO's
nets: why neither the incremental nor a full global route in the ECO
session covers the pins of a third to two thirds of them, and whether a
box on M2 to M5 (or guides along the pins' path) lets the router finish.
The worst path at the global route, ``m_axi_awready`` into the write
master's lead counter (-39.1 ps before the ECO, +12.6 ps worst over the
block after its swaps), should also lose its fan-out.

=================  =========================  ====================  ===================
stage              figure                     clean_10              clean_12
=================  =========================  ====================  ===================
first global       overflow (gcells)          0                     107 (M6, M7, M2)
route
detailed route     passes to 0 violations     46                    15
ECO swaps          setup at SS                -20.2 -> +0.7 ps      -77.2 -> +12.6 ps
ECO hold           hold at FF, buffers        +4.1 ps, 9            +4.1 ps, 53
routed ECO         outcome                    stopped on its guide  stopped on its guide
                                              check                 check twice, then
                                                                    74 violations left
=================  =========================  ====================  ===================
