Landing checks through global placement
=======================================

The first full ci-flow run on the RTL with the reworked block writer stopped on the supply
check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_296_2_Right_1650/VSS at location (82.296um, 81.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    FAIL  VSS: PSM-0069

The rows left in the 6.48 um pin channels between paired memories were 2.5 um long, and their
M1 rails met no M5 strap. The tap cell halo in x is now half a channel and a little more, so that
no row stands in a channel, and the second run passed::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    ci checks: pass
    pass  chains balanced within 10%: 2201 to 2204 flops
    0 failed

The earlier runs had found two faults in the constraints that the landing checks now catch. The
reset pins had a maximum delay but no input delay, so check_setup called the first synchronizer
stages unconstrained endpoints; each reset pin now has an input delay of 0 on its own clock under
the maximum delay. Sign-off's early run found the two reset exceptions of the shift constraints
matching no path, since scan shift deselects every D input; the shift constraints no longer set
them.

The landing test from a clean clone
-----------------------------------

``bash .ci/run`` ran in a fresh clone of commit ece2c18 with an empty HOME, about
16 minutes on 15 cores (the function checks and the flow run side by side). Its summary
lines::

    PASS  lock         2 of 2 items passed, 0 s
    199 passed in 6.03s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  bench        14 of 14 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  placement    2 of 2 items passed, 23 s
    PASS  constrained  19 of 19 items passed, 214 s
    PASS  sdc          23 of 23 items passed, 214 s
    RESET XSIM PASS: every control output is known from the end of the minimum resets on
    SCAN SHIFT PASS: every chain shifts its pattern out after its length with the expected inversions

The first such run, on commit 5120ab3, failed in the reset simulation because Icarus
rejected a part-select of an indexed packed port that commit e5e3cbb had added to the
block writer; commit ece2c18 rewrites the expression.
