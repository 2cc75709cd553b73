Release 1.1: make signoff from a clean checkout
===============================================

``make signoff THREADS=8`` ran once from a fresh clone of commit
``3be690a``, with an empty build folder, and took 30 minutes beside other work. It rebuilt
both levels from the RTL frozen at ``f1145c5``, ran the sign-off command on
each, then the project's own checks, and ended with exit status 0. The
top's final DEF is identical to the one of the sign-off run with
``--record`` (figures in ``runs/signoff.csv`` at ``3be690a``), which ran on
the layout that a clone of ``ccd3aaa`` built with the same flow, and to
that of run m1 (record "Top: the supply and the routing at the spine's
mouths"), which used six threads. The bank is identical to the bank of the
first build of release 1.1 (below).

Sign-off, last lines of each level::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coney_ptm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in a clone outside the project's
folder, where the locked copy of the limits is not found.

Own checks::

    flat_timing: PASS: setup and hold slack not negative in 4 sessions of mode and corner
    clock_insertion: latest 538.5 ps against the limit of 595 ps, margin 56.5 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact

The flat timing read +58.7 ps of setup and +39.3 ps of hold at SS, and
+6.2 ps of hold at FF, in the functional mode; +189.9 and +39.3 ps at SS
and +9.2 ps of hold at FF in shift. The SLVT share is 1.46% over both
levels (top 1.87%, bank 1.38%).

In the same clone, ``make handoff`` then built every hand-off view, read
each back, and ended with exit status 0. Both GDS files keep every shape
inside their die::

    gds: build/handoff/coney_ptm/coney_ptm.gds: top cell coney_ptm, 345 cells, outline (0,0;305.262,583.2) um, all shapes (0,0;305.262,583.2) um (0 nm past the die at most)

The hand-off's flat timing of both levels passed in all six sessions, with
+56.6 ps of setup at SS and +6.2 ps of hold at FF in the functional mode.
``make test-handoff-checks`` ended ``test: PASS`` with all 31 cases as
expected, the good GDS and the GDS with a shape past the die among them.

Figures of the run, against the README's table:

================================ ================= =================
Figure                           ptm_bank          coney_ptm
================================ ================= =================
setup slack, worst mode, SS      +84.1 ps          +56.9 ps
hold slack, worst mode, FF       +10.7 ps          +6.9 ps
port skew, worst corner          9.2 ps            35.4 ps (FF)
die area                         17,813 um2        178,029 um2
power on the workload            36.25 mW          302.0 mW
static drop, worst rail          0.37%             VDD 1.29%
================================ ================= =================

The top's VSS drop is 1.24% (a cell at the bottom of channel 0) and
``VDD_PLL``'s under 0.001%. The top's routing left no violation at any
call: the route stage's first call, the chain stages and the three repair
stages, and the finish stage. The top clock report puts the banks'
registers 0.7 ps after the top registers' mean at SS and 30.1 ps after it
at FF, and the latest register 540.7 ps after the PLL at SS by the banks'
views.

First build of release 1.1
--------------------------

Release 1.1 was first built from ``bfc928e``. There the bank signed off
as it does now, but the top was SIGNOFF OPEN on its port skew at FF (60.6
ps against 58.8 ps at the reset synchronizer), ``make handoff`` failed the
top's GDS read-back on shapes up to 27 nm past the north and south die
edges, and the top's first routing call left 28 violations. Three changes
of the flow closed those, each with its record: SLVT chain stages on the
routed wires ahead of the flavour trim, with a final functional repair
after the shift mode's ("Top: the banks' balance to the top at both
corners"); rows 0.54 um inside the north and south edges ("Top: shapes
past the die's north and south edges"); and no row within the banks' halo
of a bank row's edge ("Top: the supply and the routing at the spine's
mouths"). That build's figures:

================================ =================
Figure                           coney_ptm, bfc928e
================================ =================
setup slack, worst mode, SS      +25.3 ps
hold slack, worst mode, FF       +2.6 ps
port skew, FF                    60.6 ps (open)
die area                         177,699 um2
static drop, worst rail          VSS 1.38%
================================ =================
