Top: routing at the spine's mouths, the head's clock and the trim
===================================================================

The release layout of ``c1c99e5`` left 29 routing violations (23 shorts)
at the spine's mouths under bank rows 0 and 2, and its sign-off failed
slack (-51.8 ps setup on link inputs, -1.3 ps hold in shift mode), port
skew (97.7 ps against 58.8), clock slew (443 ps at ``clock_group_head/A``)
and VSS drop (2.15%). Every run below starts from the same synthesized top
and the same bank views; each changes the flow from the placement stage on.

Causes
------

*Mouths.* A dump of the cells under bank row 0 showed the spine's rows
below the bank corners, and the channel's top rows there, packed with the
placement stage's slew buffers (``load_slew*``) and setup repeaters. These
buffers belong to the long buses in the spine beside the bank rows, which
have no rows but at the clock tree's points, so the legalizer puts them at
the nearest free rows: the mouths. The markers sat at the top edge of the
channels (y 410.0 to 410.8 and 143.2 to 143.7 um), where the spine's wires
turn into the channel. The router's exact solver (``finish_route``) found
no answer in any window up to 14 pitches there.

*Head clock.* The balance hung the head's register group on the H-tree's
root, 290 um south of it. Sign-off's extraction reads that branch at 443 ps
of slew and 250 ps through the group's root buffer, which put the head's
registers late against the south strip's and the channels', and so the
port skew. Inputs counted from the mean arrival then needed hold buffers on
the link inputs (eleven on ``in1_flit[43]``), which cost the setup.

*Trim after repair.* The finish stage trimmed the register groups' clocks
to the head group after the routed repairs, so hold was repaired on a
clock that then moved (the shift-mode hold miss of 1.3 ps).

Changes
-------

============================================= =========== =================
Change                                        Violations  Result
============================================= =========== =================
(a) channel tops at the spine kept free of    187         head mouth 82,
cells, 2 um deep and 1.5 um past the spine;               row 0 mouth 41
the halo rows in the spine stay blocked
(d) (a), the spine's rows beside the banks    15, 6 after route stage, 0
kept to the clock tree's buffers, a group's   8 calls     after the ECO
root hung only where its input slew stays
within 70 ps
(e) (d), the clock trim ahead of the routed   as (d)      0 at finish;
repairs                                                   sign-off below
(f) (e), every bank corner's rows kept free   27          not pursued
(g) (e), a chain's first stage at its tap     224         M7 over bank 4
point
(h) (e), trunk and H-tree buffers fixed       74          head mouth
(i) (h), group roots 8 um from the mouths     1098        M7 over bank 4
(j) (h), the head group's root alone 8 um     123         head mouth 110
into the head strip
(k) (j), the head strip's bottom rows at the  0           0 at finish;
spine kept free of cells                                  sign-off below
(l) (k), channel stops between the nearest    110         not pursued
VDD and VSS straps west of the spine
(m) (k), the trunk's channel repeaters alone  0           0 at finish;
between those straps                                      release layout
============================================= =========== =================

In (d) and (e) the head group hangs on the trunk's second repeater through
two chain stages, and its root's input slew reads 18.9 ps on the flow's
extraction. The input-slew rule itself changed no decision in these runs,
since the mouths' blockages already moved the group off the root; it stays
as the guard against the long branch.

An ECO on (e) that moved the H-tree's root back to its row and routed its
two nets again left 6 violations and made the register groups behind the
root 32 to 56 ps later at SS, so the new routes of the trunk's nets ran
longer; it was dropped.

Sign-off of (e)
---------------

(e) is the flow of commit ``a8799b7``. Its first sign-off (``--only
routing,lvs,slack,clocks,electrical,ir``) passed routing, slack, clocks and
electrical, and failed the wells of seven blocked spine rows, which the fill
then left empty (the finish stage now removes the blockages before the
fill), and IR::

    FAIL  ir    fail drop/VDD: 1.5084 % (at most 1.5), 10.6 mV at clock_tree_root (152.604, 266.49)
                fail drop/VSS: 2.3023 % (at most 1.5), 16.1 mV at clock_tree_root (152.604, 266.22)

The H-tree's root stood at y 244.62 um after the tree's stage and at 266.22
um after the route stage: the legalization after the repair on global
routes moved it into the mouth of the second channel, where the spine's
straps have no via stacks. The lower bank rows' clock pins then came 10 to
20 ps after the upper rows', and the registers of ``u_bank6`` and
``u_bank7`` reached 599.0 ps at SS (top clock report), over the 595 ps
limit. A whole sign-off of (e) with the fill mended passed every check but
IR (VDD 1.79%, VSS 2.73%, at the root).

The layout (k)
--------------

(h) to (k) fix the trunk's and the H-tree's buffers where the tree's stage
puts them. In (h) and (j) most markers sat where the spine enters the head
strip, under the head group's root and chain; (k) keeps that group's root 8
um into the head strip and the strip's bottom rows at the spine free, and
routed with no violation at the first detailed routing call. Its clock at
SS (top clock report)::

    registers on port paths: 1036, 528.8 to 554.6 (-12.9 to +13.0 from the mean)
    banks' registers by their views: mean 588.4, +46.7 from the top registers' mean
    largest insertion to a register, the banks' included: 591.3 (limit 595)

Its sign-off of the same checks as (e) passed routing, lvs, slack, clocks
and electrical (their failures were only the pending rows to be removed),
and VDD's drop, and left VSS::

    OPEN  ir    fail drop/VSS: 1.6133 % (at most 1.5), 11.3 mV at clock_trunk_1 (144.936, 404.46)

The 34 pins over 10.5 mV all lie in that repeater's row, between x 140 and
146 um, at the spine's edge in the first channel, 9 um from the nearest VSS
strap whose stacks reach the channel's rows. (l) moved the channel stops
midway between the nearest VDD and VSS straps west of the spine and did not
route.

============================== ========== ========== ==========
Figure                          c1c99e5    (e)        (k)
============================== ========== ========== ==========
routing violations at finish    29         0          0
setup, SS (sign-off)            -51.8 ps   pass       pass
port skew, SS (sign-off)        97.7 ps    pass       pass
top insertion, SS               n/a        599.0 ps   591.3 ps
VDD drop                        pass       1.51%      pass
VSS drop                        2.15%      2.30%      1.61%
============================== ========== ========== ==========

After (k)
---------

Three more runs started from (k), each from the stage that it changed:

* Trunk repeaters every 150 um in place of 230 um, with the head strip's
  stop 8 um clear of the mouth: routed clean, but the extra repeater made
  every register later, and the insertion came to 608.2 ps at SS, with
  setup -7.6 ps. Dropped.
* A group's first chain stage at its tap point, so that the head group's
  130 um branch loads that stage and not the trunk's second repeater (the
  VSS drop): 474 violations. Dropped.
* In the functional ECO stage, buffers of the root's kind behind the head
  group's root until it stands just before the banks' registers: the ECO
  routed clean, and at SS the banks' registers stood 3.6 ps after the top's
  mean, but the head's latest registers reached 601.3 ps, over the 595 ps
  limit, and at FF the banks still stood 51.4 ps after. Dropped, since the
  insertion limit is a requirement and the balance is the plan's own
  budget.

The whole sign-off of (k) with the bench's activity reads the VSS drop at
2.03% (14.2 mV), at the same repeater; the run with the default activity
read 1.61%. The own flat checks of (k), which time the banks by their
netlists and parasitics, read the latest register at 598.5 ps (the banks'
own trees take up to 218 ps behind their clock pins, against 211 ps in
their views) and setup -15.8 ps at SS on a link input, since the flat mean
clock arrival counts the banks' registers, which stand 46.7 ps after the
top's.

The layout (m)
--------------

(m) is (k) with the trunk's repeaters in the channels moved from the
spine's edge (x 144.9 um) to midway between the nearest VDD and VSS straps
west of the spine (143.1 and 135.9 um), whose via stacks reach the
channel's rows; the groups' roots stay where they were. It routed with no
violation at the first detailed routing call. A first sign-off of power and
IR alone passed every rail, but it ran in a folder without the bank's own
sign-off run and so counted the banks with no power (12.1 mW in all). The
whole sign-off, which counts each bank with the 35.37 mW of its own run,
reads::

    fail drop/VSS: 1.8081 % (at most 1.5), 12.7 mV at rebuffer19807 (150.066, 137.16)

The trunk's repeater is no longer the worst point. The drop now peaks at a
repeater in the spine's mouth under bank row 2, whose rows reach VSS only
through the channel's rails, since the spine's stacks stop at the mouths.
(l) had moved the groups' roots with the repeaters and did not route.
Against (k), the latest bank register came 2.8 ps later: 594.1 ps at SS by
the banks' views and 601.3 ps in the own flat insertion check. The flat
timing check reads -15.8 ps at SS as before.

============================== ========== ========== ==========
Figure                          (k)        (m)        limit
============================== ========== ========== ==========
routing violations at finish    0          0          0
setup, SS (flow)                +20.8 ps   +19.3 ps   >= 0
VDD drop, bench activity        1.26%      1.26%      1.5%
VSS drop, bench activity        2.03%      1.81%      1.5%
insertion, banks' views, SS     591.3 ps   594.1 ps   595 ps
insertion, flat, SS             598.5 ps   601.3 ps   595 ps
============================== ========== ========== ==========

Not checked
-----------

Each count was seen once. The runs' thread counts were 7 or 8; the stages
before the tree's came from (d)'s run at 7 threads.
