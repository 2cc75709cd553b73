Release 1.1: make signoff from a clean checkout
===============================================

``make signoff THREADS=8`` ran once from a fresh clone of commit
``bfc928e``, with an empty build folder, and took 41 minutes 10 seconds beside
other work. It rebuilt both levels from the RTL frozen at ``f1145c5``, ran the
sign-off command on each, then the project's own checks, and ended with
exit status 0. The top's final DEF is identical to the one of the
sign-off run with ``--record`` (commit ``bfc928e``, figures in
``runs/signoff.csv``), which ran on the same flow's layout in the main
build folder.

Sign-off, last lines of each level::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  clocks       9 of 10 items passed
            fail port_skew/func/FF/clk_core: 0.060617 ns (at most 0.0588), u_rst_sync.stage2$_DFF_PN0_/CLK at 0.4011, mean 0.3405; 1 of 1046 port registers over
    SIGNOFF OPEN coney_ptm (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in a clone outside the project's
folder, where the locked copy of the limits is not found; it passed in the
run with ``--record``.

Own checks::

    flat_timing: PASS: setup and hold slack not negative in 4 sessions of mode and corner
    clock_insertion: latest 540.1 ps against the limit of 595 ps, margin 54.9 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact

The flat timing read +25.2 ps of setup and +37.5 ps of hold at SS, and
+6.6 ps of hold at FF, in the functional mode; +411.3 and +39.3 ps at SS
and +12.2 ps of hold at FF in shift.

In the same clone, ``make handoff`` then built every hand-off view and
stopped with exit status 2 at the top's GDS read-back, which found shapes
on 18 layers up to 27 nm past the die (record "Top: shapes past the die's
north and south edges")::

    gds: FAIL: shapes on 50/0 reach 27 nm past the die ((0.048,-0.027;302.85,582.147) um)

``make -k handoff`` ran the rest: every other read-back passed (twelve
abstracts and timing views, and the bank's GDS, with every shape inside
its die), and the flat timing of both levels on the hand-off views and SDCs
passed in all six sessions, with +22.9 ps of setup at SS in the functional
mode. ``make test-handoff-checks`` ended ``test: FAIL: 2 cases unmet: good
GDS, GDS with a shape past the die``: the release's GDS is the good case's
input and the base of the bad one, and it fails on its own.

Figures of the run, against the README's table:

================================ ================= =================
Figure                           ptm_bank          coney_ptm
================================ ================= =================
setup slack, worst mode, SS      +84.1 ps        +25.3 ps
hold slack, worst mode, FF       +10.7 ps         +2.6 ps
die area                         17,813 um2        177,699 um2
power on the workload            36.25 mW        301.9 mW
static drop, worst rail          0.37%           VSS 1.38%
================================ ================= =================

The top's routing took five detailed routing calls in its route stage (28,
28, 3, 3 and 0 violations), and its repair stages and finish routed clean.
