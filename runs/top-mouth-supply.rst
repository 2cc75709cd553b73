Top: the supply and the routing at the spine's mouths
=====================================================

Release 1.0 signed off everything at the top but the VSS drop, which read
1.81% (12.7 mV) against the top's 1.5% at a repeater in the mouth of the
lowest channel. The rows of a channel cross the spine, but the via stacks
from their rails to the M7 straps had been left out over the spine's whole
width, so the rails at a mouth drew VSS from straps 14 to 18 um away along
the channel (at 135.9 and 168.3 um). The spine's own rows, beside the banks,
keep their stacks on the two straps over them, VDD at 153.9 um and VSS at
157.5 um.

Where the drop was
------------------

The sign-off's ir check of the release layout (``VSS.voltage.csv``), worst
cell of each 15 by 8 um neighbourhood:

=========================================== ================ ========
Cell                                        Place (um)       VSS mV
=========================================== ================ ========
response register and repeaters, mouth      150.1, 137.2     12.66
``clock_tree_root``                         152.6, 244.6     12.09
channel 0 leaf buffer, mouth                147.6, 405.0     11.47
``clock_tree_node0``                        152.6, 378.0     10.41
``clock_tree_node1``                        152.6, 111.2     10.28
=========================================== ================ ========

The H-tree's buffers stood at the spine's centre, 4.9 um of rail from the
VSS stack at 157.5 um, with nothing to the west, since the spine's rows end
1 um short of the VSS strap at the banks' edge.

Estimates
---------

Sign-off's own ir script was run again, unchanged but for the database it
reads, on copies of the release database with the grid patched in a scratch
session (VSS, the release's power and the banks' 35.37 mW):

============================================================ ======== =====================
Patch                                                        VSS mV   Worst place
============================================================ ======== =====================
none (release)                                               12.66    mouth of channel 2
channel rails joined to the spine's stacks by M3             12.10    ``clock_tree_root``
same, H-tree buffers 3.1 um east, between the straps         10.23    channel 2 group root
============================================================ ======== =====================

The M3 joins served only as an electrical model of stacks in the mouths:
the deck wants each V2 cut as wide as the M3 around it across the wire
(``V2.M3.AUX.2``), which a wide vertical strap with cuts inside breaks. The
flow keeps the stacks themselves instead, on the two straps over the
spine's rows and only in the channels. Their columns are closed to wires
along the spine by the stacks beside the banks already, and wires that turn
at a mouth cross them on M4 and M6, where a stack takes one track in every
other row.

Runs
----

Each run was ``make top-backend`` with 6 to 8 threads, from the first stage
that its change touched. The mouths' use of each layer is the new report
``reports/route_mouths.rpt``: the global route's guides across each mouth,
in tracks, against the layer's tracks there. M3 is the most used layer at
every mouth, and the table gives it for the three channels. The first
detailed routing call is the one that counts for the routing margin; later
calls and the repair stages start from its wires.

======= =============================================== ======== ====================== ========
Run     Change                                          M3 use,  Violations after each  Result
                                                        channels routing call
======= =============================================== ======== ====================== ========
release as in 1.0 (layout m)                            n/a      0                      routed
n1      stacks kept in the channels, H-tree between     110 to   0 (80 passes)          routed
        the straps (``2a0a464``)                        114%
n2      groups tried on the taps first, LVT group       108 to   over 87 after 25       stopped
        trees, trim both ways                           117%     passes
n3      n2 with SLVT group trees, group roots east      107 to   113 after 12 passes    stopped
                                                        117%
n4a     n3 on the SLVT bank of ``aecb0d6``              107 to   30, 0                  routed
        (``42ddf0f``)                                   116%
n4b     n4a, groups on the trunk and H-tree as before   120 to   461 in every call      failed
                                                        126%
n5      n4a on the bank of ``3bfff8b``                  n/a      27, 21, 21, 9, ...     stopped
n5h     n5, head mouth counted for less (M2 to M6,      n/a      36 to 118 over 60      stopped
        0.4, 3.5 um)                                             passes
n6      n5 with two edge rows removed                   n/a      58 in every call and   failed
        (die edges)                                              in the repair stage
R2      n6, M7 in the spine beside row 0 counted for    n/a      123 in every call      failed
        less up into the head mouth
n7      n5 again, run through (release 1.1)             107 to   27, 21, 21, 9, 8, 5,   routed
                                                        115%     5, 4; 3 in the repair
                                                                 stage, then 0
n8      n5 with one edge row removed                    n/a      44 in every call, 33   failed
                                                                 at finish
pins    n5 with the bank's request pins 4 um below its  n/a      global route failed    failed
        top edge (pitch 0.336 um for 0.384)                      (GRT-0116)
n9      n7, the strips keep the spine's stacks too but  104 to   28, 28, 3, 3, 0        routed
        for the head's first 4 um (``be4ba04``,         115%
        release 1.1)
======= =============================================== ======== ====================== ========

In every run from n4a on, the first call's last violations stood in the
first row above a bank row's top edge across the spine: at the head's mouth
(y 531.7 to 532.7 um, shorts on M3, M5 and M7 and end-of-line spacing on
M3 and M5) and at the bottoms of channels 0 and 1 (y 398.4 and 265.1 um).
n5's first call left 21 of its 27 there. The head's mouth keeps no stacks,
so the kept stacks are not what fills it. The bank's request buses start
1.6 um below its top edge, so the wires into them turn where the spine's
through traffic enters the mouth. The three changes aimed at that, fewer
global-routing tracks in the head's mouth (n5h), fewer on M7 beside row 0
up into it (R2), and the bank's pins moved 4 um down at a tighter pitch
(pins), each routed worse.

Supply
------

The sign-off's ir check (``--only power,ir``, each bank with the 36.25 mW
of its own whole run) on the layouts that routed:

======= ======== ======== ====================================================
Run     VSS      VDD      Worst VSS place
======= ======== ======== ====================================================
release 1.81%    1.26%    repeater in channel 2's mouth (150.1, 137.2)
n1      1.63%    1.26%    channel 2's group root at the spine's west edge
n7      1.86%    1.29%    repeater in the south strip's mouth (151.0, 8.6);
                          1.61% at the head strip's far rows (148.4, 577.8)
n9      1.38%    1.29%    repeater at channel 0's bottom (147.0, 400.7)
======= ======== ======== ====================================================

n1 counted each bank with release 1.0's 35.37 mW, the others with the SLVT
bank's 36.25 mW. ``VDD_PLL`` passed in every run. With the channels' stacks
kept, the worst places moved to the strips, whose mouths kept none (the
finding of the design review's case U10); n9 keeps them there too, but for
the head's first 4 um.

In n1 the worst VSS places were the register groups' roots at the spine's
west edge, channel 2's (11.4 mV) and the south strip's (11.4 mV), then the
head group's (9.7 mV); the mouth's cells fell from 12.66 to under 9.4 mV,
and the H-tree's root from 12.09 to 8.42 mV. The groups' roots now stand
midway between the nearest VDD and VSS straps east of the spine (164.7 and
168.3 um), 1.8 um from each.

Island rows at the banks' edges
-------------------------------

After the edge margin and the chain stages (run p1 of record "Top: the
banks' balance to the top at both corners"), the first routing call still
left 18 violations, all along bank row 0's top edge in the spine (y 532.1
to 532.9 um, x 146.7 to 158.5 um) and at channel 0's bottom. There, the
rows that lie within the banks' 1 um halo of a bank row's edge kept only
their stretch in the spine once the taps went in: 38 islands of end caps,
fill and M1 and M2 rails, five of them right where the spine's wires turn
into the head strip. The spine's rows beside the banks were already gone,
but the test took only rows that lie wholly within a bank row, so the rows
on its edges stayed. The floorplan now also removes every row that overlaps
a bank row with its halo, but for the clock tree's rows
(``flow/top_floorplan.tcl``); 16 spine rows remain, all at the tree's
points.

Run m1 is ``make top-backend THREADS=6`` from the floorplan with that
change (the flow of ``c26c091``), on the bank of release 1.1:

================================== ============================ ================
Figure                             p1                           m1
================================== ============================ ================
violations after each route call   18, 18, 9, 9, 8, 7, 5, 4     0
violations through the ECO stages  4, 4, 2                      0, 0, 0
violations at finish               2, then 3, 2, 0 by reroutes  0
setup at SS, flow, finish          +2.3 ps                      +64.0 ps
hold at FF, flow, finish           +11.8 ps                     +6.2 ps
================================== ============================ ================

Sign-off on m1 (``--only slack,clocks,electrical,routing,ir``) passed every
item: setup +56.9 ps and hold +6.9 ps over both modes and all corners, port
skew 35.4 ps at FF and routing clean. Its ir check, run without the power
check, read 0.60% on VDD and 0.83% on VSS, which is not the whole
sign-off's figure; the whole sign-off of the same layout in release 1.1
reads 1.29% on VDD (at ``u_bank5``) and 1.24% on VSS (record "Release
1.1"). The mouths' M7 use by global route stood at 61% (head) to 86%
(channel 0).
