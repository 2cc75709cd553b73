Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` ran once from a fresh clone of commit ``dfda53e``, with an
empty build folder and the default thread count, and took 27 minutes 36
seconds. It rebuilt both levels from the RTL frozen at ``f1145c5``, ran the
sign-off command on each, then the project's own checks, and ended with
exit status 2, since two own checks fail. The final DEFs of both levels are
identical to those of the sign-off runs with ``--record`` (commit
``6ec10d4``), whose figures are in ``runs/signoff.csv``.

Sign-off, last lines of each level::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  ir           2 of 3 items passed, 484 s
            fail drop/VSS: 2.0264 % (at most 1.5), 14.2 mV at clock_trunk_1 (144.936, 404.46)
    SIGNOFF OPEN coney_ptm (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in a clone outside the project's
folder, where the locked copy of the limits is not found; it passed in the
runs with ``--record``.

Own checks::

    flat_timing: FAIL: func ss: setup slack -15.8 ps at u_head.u_map.gen_match[0].match_q[29]$_DFF_P_/D
    clock_insertion: FAIL: 112 sinks over 595 ps, the latest at 598.5 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact

Figures of the run, against the README's table:

================================ ================= =================
Figure                           ptm_bank          coney_ptm
================================ ================= =================
setup slack, worst mode, SS      +71.5 ps          +19.7 ps
hold slack, worst mode, FF       +11.5 ps          +3.4 ps
die area                         17,813 um2        177,699 um2
power on the workload            35.37 mW          295.1 mW
static drop, worst rail          0.42%             VSS 2.03%
================================ ================= =================

The first clean run, of commit ``3591539``, stopped at the top's scan
stitching: the top's bank views were chosen by which files the build folder
held when make started, so a clean build laid the top out around the
placeholder bank (a die of 312.07 by 584.28 um). Commit ``86017c8`` makes the
bank flow's own views the top's inputs. A second clean run, of that commit,
built the same layouts and failed only the record check, whose recorded
wire length was still that of the earlier layout.
