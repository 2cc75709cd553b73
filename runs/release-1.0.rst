Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` ran once from a fresh clone of commit ``ea70afc``, with an
empty build folder and the default thread count, and took 35 minutes 58
seconds beside other work. It rebuilt both levels from the RTL frozen at
``f1145c5``, ran the sign-off command on each, then the project's own
checks, and ended with exit status 2, since two own checks fail. The top's
final DEF is identical to the one of the sign-off run with ``--record``,
whose figures are in ``runs/signoff.csv``.

Sign-off, last lines of each level::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  ir           2 of 3 items passed
            fail drop/VSS: 1.8081 % (at most 1.5), 12.7 mV at rebuffer19807 (150.066, 137.16)
    SIGNOFF OPEN coney_ptm (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in a clone outside the project's
folder, where the locked copy of the limits is not found; it passed in the
run with ``--record``.

Own checks::

    flat_timing: FAIL: func ss: setup slack -15.8 ps at u_head.u_map.gen_match[0].match_q[25]$_DFF_P_/D
    clock_insertion: FAIL: 275 sinks over 595 ps, the latest at 601.3 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact

In the same clone, ``make handoff`` then built every hand-off view, read
each back and ran the flat timing of both levels (exit status 0), and
``make test-handoff-checks`` ended ``test: PASS``.

Figures of the run, against the README's table:

================================ ================= =================
Figure                           ptm_bank          coney_ptm
================================ ================= =================
setup slack, worst mode, SS      +71.5 ps          +14.0 ps
hold slack, worst mode, FF       +11.5 ps          +7.0 ps
die area                         17,813 um2        177,699 um2
power on the workload            35.37 mW          295.1 mW
static drop, worst rail          0.42%             VSS 1.81%
================================ ================= =================

Earlier clean runs
------------------

The first clean run, of commit ``3591539``, stopped at the top's scan
stitching: the top's bank views were chosen by which files the build folder
held when make started, so a clean build laid the top out around the
placeholder bank (a die of 312.07 by 584.28 um). Commit ``86017c8`` makes
the bank flow's own views the top's inputs. Clean runs of ``86017c8`` and
``dfda53e`` then rebuilt the layout (k) of the record "Top: routing at the
spine's mouths, the head's clock and the trim" exactly: the first failed
only the record check, whose recorded wire length was that of an older
layout, and the second ended SIGNOFF OPEN on a VSS drop of 2.03%. The
release moved the trunk's repeaters between the channel's straps, layout
(m) of that record.
