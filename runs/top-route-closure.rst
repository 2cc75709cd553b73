Top: closing the route, the shift mode, the clock and the grid
==============================================================

The top's first route (top first route) was laid out against the bank's
views of an earlier RTL. Rebuilt from a clean state, the same scripts met
the signed-off bank's views, and the runs below took the top from there to
a routed, filled layout with every failure of the first sign-off of the
layout addressed. Each run used ``make top-backend`` on 8 threads, or one
stage of it with a scratch build folder; times are those of this machine.

Constraints
-----------

``rst_n`` is asynchronous, but its input delay counted from the registers'
mean clock arrival, which put 553 ps of clock latency (more in shift mode)
in front of a pure wire delay. It now counts from the ideal clock edge, and
the bound of one core period holds from the pin. The scan ports in the
functional mode kept the mesh budget of 470 ps outside. The chains carry
data only in a shift, and a bank's chain end, which leaves the bank 608 ps
after its clock pin, missed that budget by 178 ps at placement. They now
keep 100 ps outside.

Ports
-----

Case analysis hid ``test_mode`` and ``scan_clk`` from port buffering and
slew repair, although ``test_mode`` reaches all eight banks (2.9 ns of slew
at the first sign-off) and ``scan_clk`` is the core clock of the shift
mode. Placement lifts the case analysis for its buffering and slew repair.
The nets between the ports and their buffers are kept as they are, since
setup repair had taken the buffer of ``lane1_credit`` out. ``scan_clk`` and
``test_mode`` now take the north end of the west edge, nearest the bypass
mux beside the PLL.

Hold and the shift mode
-----------------------

The flow timed only the functional mode, so 64 shift-mode hold misses on
the banks' scan inputs (-27.3 ps at FF) and three on the links' inputs
reached sign-off. A layout session times one mode, and a mode read after
the first replaced it while a third read had no scenes, so the shift mode's
hold repair became a stage of its own after the tree (``top_shift_hold``).

Hold repair then came out far larger than the misses asked for:

================================ ================== =====================
Run                              Hold buffers       Detailed route
================================ ================== =====================
shift repair in the route stage, 7,243 (shift)      1,278 violations
margin 20
margin 45 after global routing   7,411              not routed
margin 10                        5,441 (3,300       1,805 violations
                                 padded endpoints)
margin just under 0, banks' pins none at global     2,289 violations
35 ps by their clock uncertainty route
================================ ================== =====================

At any margin of 0 or more the layout tool pads endpoints that already
meet hold, here mostly the top's own scan paths. The margins now stand
just under 0, and the banks' inputs keep 35 ps in hand through a larger
hold uncertainty on their clock pins during repair, since detailed routing
slows the banks' clock by about 30 ps at FF against the global route.

Detailed routing
----------------

With the hold buffers gone the route still failed, with its violations at
the four places where the spine meets a channel or the head strip. Each
held some 1,900 cells within 17 um of the spine, most of them repeaters
that setup and slew repair had put there; the layout tool also buffered
nets into and over the banks against crosstalk, which no limit asks for.

================================ ============ ==============================
Change                           Violations   Where
================================ ============ ==============================
as above                         2,289        the four spine mouths
crosstalk buffering off          90           the mouth under row 0 only
  (junction cells -12%)
mouth blockages 3 um deep        705          moved to the mouth above row 2
  (tried, taken back)
mouth under row 0 at 0.4 on      2            one short at ``u_bank1``'s
M2 to M6, M7 beside row 0 at 0.7              corner, one M9 spacing
further detailed-route calls     1            M9 spacing of the PLL ground
grid: strap joined to the PLL's  0
ground stripe
================================ ============ ==============================

The mouth under row 0 carries row 0's lanes into their registers in the
first channel and the head's traffic to the three rows below. Global
routing filled it to 127 to 133% of what detailed routing can take, and
its own capacity there did not keep the wires out. Counting the mouth's
lower layers for less, and M7 in the spine beside row 0 for less, sends the
through traffic onto M7 over the banks. The remaining M9 spacing marker
came from a core ground strap that stopped 4 nm short of one of the PLL's
ground stripes, which the grid script now joins.

Clock
-----

The routed tree reached the banks' pins 110 ps after the placement
estimate (390 ps at SS), because the trunk's wide rule is written at the
least width, and the banks' registers stood at 592.6 ps, 2.4 ps inside the
insertion limit. Repeaters 150 um apart rather than 230 um were tried in
one run (below), which did not route, and were taken back.

The entries of the response buffers of the southern banks came out at up
to 626 ps: the placer had put some of them in the last channel, near their
arrival registers, and their clock gate's tree then spanned 430 um. Entries
and gates outside the head strip now join their buffer's other entries
there after global placement (34 cells), and the finish stage puts the
trees of clock gates whose latest register lies over 40 ps after the head
group's mean into SLVT (on the layout before the move, 626.2 ps became
587.5 ps).

Supply
------

Sign-off's static analysis of the first routed top, with the bump plan of
that run, read 3.50% on VSS at the PLL and 15.0 mV (2.1%) in the spine. The
arrays of the two nets were offset in both directions, which gave VSS 198
feed points against VDD's 297 and none within 40 um of the south and west
edges, and no VSS bump reached the PLL's ground. The bumps now share their
rows, and the VSS site over the PLL lands on its ground stripes.

================================ ========== ========== ====================
Bump plan                        VDD        VSS        Worst VSS place
================================ ========== ========== ====================
arrays offset diagonally         1.17%      3.50%      the PLL
rows shared, VSS on the PLL      1.34%      2.49%      clock rows in the
                                                       spine, 244.6 um
================================ ========== ========== ====================

The spine's ends in the channels and strips have no via stacks (they shut
the vertical tracks where the route is tightest), so their rails are fed
from the nearest M7 straps outside the spine, VDD 3.5 um and VSS 10 um
away, which gives VSS about twice VDD's drop there. The short rows of the
clock tree in the spine meet a VDD strap but no VSS strap, and hold the
worst VSS drop. A grid with the M7 pattern set off so that each net had a
strap in the spine and one just outside was tried: with the outer straps'
stacks kept, detailed routing left 51 violations at the head strip's mouth;
with them taken out, global routing overflowed at the mouth under row 0
(the run also had the 150 um trunk steps). It was taken back, and the
top's VSS drop stays open.
