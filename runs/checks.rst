Project checks
==============

Three project scripts check what sign-off does not measure as such. The
four-state reset simulation shows that no control output of ``duxbury_pbc``
is unknown once both resets have been held for their minimum lengths. The scan
shift simulation shifts a pattern through every chain of a stitched netlist.
The clock report measures the clock tree against the targets of the physical
plan and gives the worst derated slack of each mode and corner for the
hand-off. Each script exits non-zero when a target is missed or when a part of
it cannot run. Their working files go to ``build/checks/``.

Reset simulation
----------------

``scripts/reset_xsim.py`` runs the bench ``tests/reset_xsim/reset_xsim_tb.sv``
in Icarus Verilog, which starts every variable at X. Both clocks run from time
zero, with ``clk_reg`` rising on every second rising edge of ``clk_core``.
``rst_core_n`` is held low for 16 cycles of ``clk_core`` and ``rst_reg_n`` for
8 cycles of ``clk_reg``. Valid and ready inputs are 0 and payload inputs are X
while not valid. The bench samples the eleven control outputs in the middle of
every ``clk_core`` cycle from the last cycle of the core reset on, through 64
idle cycles and an empty frame (START and FLUSH with every register at its reset
value, the fabric always ready), so that DONE meets the reset value of
IRQ_ENABLE at ``irq``. ``m_axi_awlen`` and ``m_axi_wlast`` are payload of their
channels' valids and are printed, not judged.

On a netlist the script writes the kit's cell models under the names of the
L, SL and R grades into its build folder and gives the sequential cells a
10 ps clock-to-output delay. Without it a flop on a short clock branch of a
zero-delay netlist updates before a flop behind a clock gate samples it.

===============================================  ======  ================================
input                                            result  notes
===============================================  ======  ================================
RTL of design.json, before the byte-granular     pass    all control outputs known from
block writer                                             ``clk_core`` edge 7; frame DONE
                                                         at edge 826, ``irq`` 0
RTL of design.json at the byte-granular block    fail    does not compile in Icarus
writer                                                   Verilog 13, see below
``build/flow/1_synth.v`` (110,477 cells)         pass    same edges as the RTL, about
                                                         one minute
===============================================  ======  ================================

The current ``pbc_block_writer`` selects a part of one element of a packed
two-dimensional port, ``blk_record0[vertex_read_buf][95:0]``, and Icarus
Verilog 13 rejects a variable index followed by a part select. The same RTL with
the element first assigned to a vector and then sliced passes the check.

Command::

    python3 scripts/reset_xsim.py --netlist build/flow/1_synth.v

Failing runs
~~~~~~~~~~~~

The first bad input is a copy of the RTL in ``build/checks/reset_bad_valid``
whose register port has lost the reset of ``bvalid_q``::

    python3 scripts/reset_xsim.py --rtl-root build/checks/reset_bad_valid --name bad_valid

    reset xsim on rtl under build/checks/reset_bad_valid
    rst_core_n held 16 clk_core cycles, rst_reg_n 8 clk_reg cycles, 64 idle clk_core cycles, then an empty frame
      vtx_ready        known from clk_core edge 4
      tri_ready        known from clk_core edge 2
      m_axi_awvalid    known from clk_core edge 4
      m_axi_wvalid     known from clk_core edge 4
      m_axi_bready     known from clk_core edge 1
      s_axil_awready   known from clk_core edge 7
      s_axil_wready    known from clk_core edge 7
      s_axil_arready   known from clk_core edge 7
      s_axil_bvalid    UNKNOWN (x) at 67 samples, clk_core edges 16 to 82 (empty frame, end of reset, idle)
      s_axil_rvalid    known from clk_core edge 7
      irq              known from clk_core edge 5
      end_of_reset control 00x00000000 awlen 0x wlast x
      note: payload awlen 0x wlast x, unknown in 64 of 65 idle samples (payload of a valid, not judged)
      empty frame: STATUS 00000010 at clk_core edge 826, irq 0
    RESET XSIM FAIL: unknown control outputs: s_axil_bvalid

The second is a copy of ``build/flow/1_synth.v`` in which the reset term of the
IRQ_ENABLE register's clock gate is tied off. Input B of
``\u_regs.cell_2626``, the AO21 that drives ``\u_regs.g_rw[0].enable``, is
``1'b0`` instead of the buffered ``rst_reg``::

    python3 scripts/reset_xsim.py --netlist build/checks/reset_bad_gate/1_synth_gate_no_reset.v --name bad_gate_netlist

    ...
      s_axil_rvalid    known from clk_core edge 7
      irq              UNKNOWN (x) at 40 samples, clk_core edges 787 to 826 (empty frame)
      end_of_reset control 00000000000 awlen 0x wlast x
      note: payload awlen 0x wlast x, unknown in 64 of 65 idle samples (payload of a valid, not judged)
      empty frame: STATUS 00000010 at clk_core edge 826, irq x
    RESET XSIM FAIL: unknown control outputs: irq

The same fault in the RTL (``rst |`` removed from the enable of every register
file gate) passes. The RTL model of the clock gate turns an unknown enable
into an unknown gated clock, and the X-to-1 edge of that clock counts as a
rising edge, so the register takes its reset value in the first reset cycle.
Only the netlist run catches a gate whose enable lacks the reset.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` reads the chains from the netlist itself. It
traces each ``scan_out[i]`` back through its output buffer, the QN and SI pins of
the SDFH flops and any lockup latch to a ``scan_in`` port, and finds the clock
port of every flop through the clock buffers and gates. It fails when a chain
does not end at its own ``scan_in``, when a scan flop is on no chain, or when a
chain passes between the two clock trees more than once or without a lockup
latch. It then simulates shift mode (``scan_en`` and ``test_mode`` at 1, both
clock ports on one 100 MHz clock, resets inactive, other inputs 0) with a random
pattern on each chain, and checks that the pattern comes out after exactly the
chain's length, inverted once for every QN and inverter on the way.

The test netlist ``tests/scan_shift/scan_shift_sample.v`` has eight chains of 3
to 8 flops, a clock gate and clock buffers, three chains that end on
``clk_reg`` behind a lockup latch, and one inverter in chain 7.

===========================================  ======  ========================================
input                                        result  chains
===========================================  ======  ========================================
``tests/scan_shift/scan_shift_sample.v``     pass    3 to 8 flops, 44 in all
netlist of ``3_1_global_place.odb``          pass    2,608 to 2,611 flops, 20,878 in all,
(stitched after global placement)                    one lockup latch each, 19 minutes
===========================================  ======  ========================================

Command, with the netlist written by ``write_verilog`` from the stitched
database::

    python3 scripts/scan_shift_sim.py build/checks/3_1_global_place.v

    chain  from        length  clk_core  clk_reg  lockup  inversions  measured  result
        0  scan_in[0]    2608      2572       36       1        2608      2608  pass
        1  scan_in[1]    2610      2573       37       1        2610      2610  pass
        2  scan_in[2]    2609      2572       37       1        2609      2609  pass
        3  scan_in[3]    2610      2573       37       1        2610      2610  pass
        4  scan_in[4]    2610      2573       37       1        2610      2610  pass
        5  scan_in[5]    2610      2573       37       1        2610      2610  pass
        6  scan_in[6]    2611      2573       38       1        2611      2611  pass
        7  scan_in[7]    2610      2573       37       1        2610      2610  pass
    lengths 2608 to 2611, 20878 flops on chains
    SCAN SHIFT PASS: every chain shifts its pattern out after its length with the expected inversions

Failing runs
~~~~~~~~~~~~

A copy of the test netlist whose second flops of chains 2 and 5 have their
scan inputs swapped::

    python3 scripts/scan_shift_sim.py build/checks/scan_bad/scan_shift_swapped.v

    scan shift on build/checks/scan_bad/scan_shift_swapped.v (top scan_shift_sample), 44 scan flops
      106 shift cycles at 100 MHz, scan_en = test_mode = 1, pattern of 96 bits after each chain's length
      chain  from        length  clk_core  clk_reg  lockup  inversions  measured  result
          0  scan_in[0]       5         5        0       0           5         5  pass
          1  scan_in[1]       6         4        2       1           6         6  pass
          2  scan_in[5]       4         4        0       0           4         4  pass
          3  scan_in[3]       7         6        1       1           7         7  pass
          4  scan_in[4]       5         5        0       0           5         5  pass
          5  scan_in[2]       6         6        0       0           6         6  pass
          6  scan_in[6]       3         1        2       1           3         3  pass
          7  scan_in[7]       8         8        0       0           9         8  pass
      lengths 3 to 8, 44 flops on chains
      chain 2: scan_out[2] traces back to scan_in[5], not scan_in[2]
      chain 5: scan_out[5] traces back to scan_in[2], not scan_in[5]
    SCAN SHIFT FAIL

A copy whose fourth flop of chain 4 has its SE pin tied low, which only the
simulation sees::

    python3 scripts/scan_shift_sim.py build/checks/scan_bad/scan_shift_no_enable.v

    ...
          4  scan_in[4]       5         5        0       0           5      none  FAIL
    ...
      chain 4: scan_out[4] differs from the pattern after 5 shifts (bit 1: 0 for 1)
    SCAN SHIFT FAIL

Clock report
------------

``scripts/clock_report.py`` runs ``scripts/clock_report.tcl`` in OpenROAD once
for each mode (func, shift) and corner (SS, FF). Each session loads the kit,
the database and the mode's constraints through the flow's own setup, with
propagated clocks, and reads the corner's SPEF when one is given or estimates
the parasitics from placement otherwise. The script walks both clock trees from
their ports through buffers, clock gates and any other cells to the register,
latch and macro clock pins.

=======================================  ===========================================
item                                     measured as
=======================================  ===========================================
insertion delay, 420 ps                  latest rising arrival at a sink of the clock
skew, 80 ps                              spread of the late rising arrivals over the
                                         clock's sinks, and over both trees together
slew, 40 ps                              worst slew at every input and output pin of
                                         the trees, at each mode and corner
non-leaf clock wire on M6 and M7, 90%    routed wire by layer of the clock nets that
                                         drive no register or macro clock pin
derated setup and hold slack             reported only, since sign-off judges it
=======================================  ===========================================

A sink without a rising clock arrival fails the insertion check. A database
without routed clock wire fails the wire check, with the half perimeter of the
clock nets' pins given for scale.

The only database so far is the global placement, which has no clock tree. Its
run fails on every target, as it must, and writes
``build/checks/clock_report/3_1_global_place.rpt``::

    python3 scripts/clock_report.py build/checks/3_1_global_place.odb --threads 3

=========================  ==============================  ==========================
item                       func, SS                        result
=========================  ==============================  ==========================
clock tree                 no buffers, 179 clock gates,    unbuffered nets
                           20,886 register and latch
                           pins, 14 macro pins
``clk_core`` insertion     60,172 ps, skew 55,721 ps       fail
``clk_reg`` insertion      355 ps, skew 206 ps             fail
slew                       20,099 of 21,258 pins over      fail
                           40 ps, worst 143 ns
clock wire by layer        181 of 181 nets unrouted        fail, not measured
worst setup, hold          -161,110 ps, -69,739 ps         reported
=========================  ==============================  ==========================

In shift mode 7,588 ``clk_core`` sinks and 190 ``clk_reg`` sinks, all behind
clock gates, have a falling but no rising clock arrival in OpenSTA, for example
``u_strip_builder.g_payload[9].wide$_DFF_P_/CLK``. Func mode clocks every sink.

Checks added in the first full pass
-----------------------------------

The floorplan check now requires each chain to run ``clk_reg``, ``clk_core``,
``clk_reg`` with a lockup latch at each change of clock, and on a database
after the tree (``--regions-released``) each SRAM clock on a buffer of its own
within 15 um of the pin. Both were seen to fail on a bad input and to pass on
the design:

===============================================  ======  ================================
input                                            result  notes
===============================================  ======  ================================
global placement of the earlier stitch           fail    chains 0 to 7: one change of
(``clk_core`` first, one latch)                          clock
global placement of the frozen RTL (placed_3)    pass    0 failed, chains of 2,297 to
                                                         2,299 flops
tree database of the earlier clock script,       fail    14 SRAMs without a buffer of
SRAMs hung on register leaves                            their own
===============================================  ======  ================================

The clock report ran for the first time on a built tree (the tree database of
run ``cts_3``). Its first session stopped on the unconnected outputs of the
tree's dummy loads, which OpenSTA gives as ``NULL``; the walk now skips them.
In shift mode it finds no rising clock at the sinks behind clock gates, since
OpenSTA passes no rising edge through an ICG whose scan enable is held at 1,
and it fails on that count, as a check that cannot measure must.

Fixes found on the final netlist and database
---------------------------------------------

The first runs of the scripts on the routed pass's final files (run
``final_2``) failed for reasons of their own, not of the design:

- The scan shift and reset simulations ran ``vvp`` inside their working
  folder with a path relative to the project, and the scan bench read its
  stimulus the same way, so both stopped with "Unable to open input file"
  when ``make signoff`` passed a relative ``--build`` folder. Each reported
  FAIL (no samples; the simulation did not finish) rather than a pass. Their
  folders are now made absolute; both then passed on the final netlist.
- The clock report looked up the timer's net names in the database, which
  keeps the brackets of generate names escaped, and counted 1,202 of 4,224
  routed clock nets as missing, so the clock wire by layer failed as
  unmeasured. It now tries the escaped name too, and measures 13,241 um of
  non-leaf clock wire, 67.5% of it on M6 and M7 (a miss).

Layout picture
--------------

``scripts/layout_picture.py`` (``make layout-picture``) draws M2 to M7 of the
final GDS. It stops with an error when a layer that it draws is missing from
the kit's layer properties; with a layer name that the file does not hold
added to its list, it stopped with "6 of 7 metal layers found" and exit
status 1.
