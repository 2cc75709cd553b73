Top: the scan enable tree
=========================

``scan_en`` reaches 6,044 pins in the top: the SE pins of the 5,872 scan
flops, the test enables of 164 clock gates and the ``scan_en`` pins of the
eight banks. Case analysis holds it in both sign-off modes (0 in the
functional mode, 1 in the shift mode), so no path through it is timed, but
sign-off's electrical check still judges the slew of every pin on it. The
first whole sign-off (top sign-off) failed that check at SS in both modes.
Run again on the same layout (``signoff run signoff/coney_ptm.toml --only
electrical --out build/signoff/el_0 -j 4``)::

    OPEN  electrical   11 of 13 items passed, 123 s
            fail slew/func/SS: 3 pins over; worst scan_en_buf_0_241/A 0.3434 ns (at most 0.32),
            scan_en_buf_0_218/A 0.3421 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst scan_en_buf_0_241/A 0.3434 ns (at most 0.32), ...

Cause
-----

The stitching built the tree from groups of 24 loads in snake order, with
each buffer at its group's centre. Global placement had already put 30
buffers of its own on ``scan_en`` (to the clock gates and the banks), and
the first of them was taken into a group as one more load, so that a chain
of buffers across the whole die hung under one leaf. Placement's setup
repair then took buffers of the tree out and rebuilt it, since the net is
constant and no slew of it was seen, and the clock tree stage's repairs did
the same. In the routed top a BUFx3 (``scan_en_buf_0_226``) in the first
channel at (152.4, 131.9) um drove three buffers in the south strip over
about 185 um of M3 and M5, 38.1 fF and 4.3 kohm.

The flow could not see this. Under case analysis the layout tool gives the
driver of a constant net no transition and leaves such a net out of its
placement estimate (no wire capacitance at all), so neither placement's
slew repair nor a report saw the tree. Sign-off's timer gives the driver
its transition from its input slew whatever the case analysis. The same
pin read as follows:

=============================================== =====================
Reading of ``scan_en_buf_0_241/A``, SS           Slew
=============================================== =====================
layout tool, flow's SPEF, case analysis held     181.0 ps
layout tool, placement estimate, case lifted     310.6 ps
OpenROAD, flow's SPEF                            311.6 ps
OpenROAD, sign-off's SPEF                        343.4 ps
layout tool, sign-off's SPEF, case lifted        343.5 ps
=============================================== =====================

So most of the gap between the flow's reading (184 ps in the sign-off
record, 181.0 ps here) and sign-off's was the missing transition at the
driver (219.2 ps at ``scan_en_buf_0_226/Y``), not the extraction.
The two extractions agree on the net's totals within 4% (4,332 and 4,355
ohm summed over its resistors, 38.1 and 36.7 fF), but sign-off's sets a
resistance on every cut layer and splits the net differently (36
capacitance nodes against 99), and with the same timer it reads 10.2% more
slew at the far pins than the flow's own extraction, and 10.6% more than
the placement estimate.

Fix
---

The stitching now builds the tree from the loads' places (commits
``e20275d``, ``cf2c3f7`` and ``e7cdc1a``):

* The loads are collected through any buffer already on ``scan_en``, and
  those buffers are removed.
* Leaf groups hold at most 24 loads within 28 um (half perimeter), found by
  halving each side of the spine across the longer side of its box. Each
  group has a BUFx4f at the load nearest its centre.
* In each strip the leaf buffers gather in groups of at most 10 under
  BUFx8s, up to one root. Below the head strip each side of the spine has
  its own root, and a tap on the spine drives both, so that one wire of the
  tree crosses each side of a mouth.
* The strips' roots are chained from north to south behind a BUFx8 at the
  port. A way longer than 80 um gets a BUFx8 repeater every 80 um. The
  spine has no rows beside the banks, so a repeater that would stand there
  goes to the nearer end of its bank row, which leaves the chain's links
  past the rows about 130 um long.

Placement lifts the case analysis on ``scan_en`` after port buffering,
estimates the wires again and runs its slew repair, which added no
buffer to the tree. The tree's cells and nets are then kept from setup
repair. After legalization the case analysis is lifted once more, the
wires estimated, and the stage stops if the tree's worst slew is over
200 ps; ``report_check_types -max_slew -max_capacitance -max_fanout
-violators`` goes to ``reports/place_scan_en.rpt``. The bound leaves the
10.6% that sign-off read over the placement estimate, and more for
routing. The check stopped the stage on the former tree (the stitching of
``a6bb7e9`` with this placement stage, whose repair cannot reach the net
from the port, as port nets are kept), and on the new tree with the bound
set to 100 ps for the trial::

    scan enable: 332 buffers, worst slew 589.6 ps at scan_en_buf_2_0/A (at most 200.0 ps)
    Error: ... scan enable: worst slew 589.6 ps at scan_en_buf_2_0/A, over 200.0 ps

    scan enable: 516 buffers, worst slew 151.2 ps at scan_en_buf_512/A (at most 100.0 ps)
    Error: ... scan enable: worst slew 151.2 ps at scan_en_buf_512/A, over 100.0 ps

Global routing
--------------

Every change of the tree moved the placement and repairs that follow, and
the global route at the spine's mouth under row 0 is close to its limit
there. The former tree with groups of 23 in place of 24 already overflowed.
Each row below is the flow from the scan stitch on, with the same global
placement and, unless the row says otherwise, leaves in 30 um under
BUFx4f and groups of 10; the worst figure is the global route's fullest
gcell.

============================= ======== ================================================================
Tree                          Worst    Outcome
============================= ======== ================================================================
former, a6bb7e9               114%     routed; setup +66.9 ps at the finish stage, +70.4 ps at sign-off
former, groups of 23          148%     global route overflowed
groups of 8                   145-149% global route overflowed
groups of 12                  139%     658 violations after detailed routing
leaves under BUFx6f           143%     detailed routing not converging, stopped
groups of 10, leaves in 30 um 107%     routed; setup +11.0 ps at the finish stage, +22.4 ps at sign-off
leaves in 27.5 um             122%     27 violations after 6 minutes of detailed routing, stopped
leaves in 28 um (this)        115%     routed; setup +61.8 ps at the finish stage, +67.6 ps at sign-off
============================= ======== ================================================================

Setup after the finish stage follows the clock tree's outcome more than
the enable tree. In both trees that routed, the south strip's clock group
came out 17 to 27 ps later than with the former tree (588.2 and 598.0 ps
against 570.7 ps at its latest register), and the finish stage's trim put
all 31 of its cells into LVT, where 3 had gone before. The worst paths at
sign-off were link inputs into the head's map registers (+22.4 and +67.6
ps), whose budgets count from the registers' mean clock arrival, and with
leaves in 30 um also the core reset into the south lane registers (+28.7
ps). Leaves within 28 um were kept as the best setup of the trees that
routed.

Results
-------

The layout from commit ``e7cdc1a`` ran from the scan stitch to the finish
stage, each stage in order on four threads with the committed scripts, and
then through ``signoff run signoff/coney_ptm.toml --only electrical --out
build/signoff/el_2 -j 4`` and ``--only slack`` (``build/signoff/sl_2``).
The layout before is that of commit ``a6bb7e9`` (top route closure, top
sign-off), with its electrical check run again as above. Slews of the tree
are read with its case analysis lifted.

================================== =================================== ================================
Figure                             Before, a6bb7e9                     After, e7cdc1a
================================== =================================== ================================
Buffers in the tree                315                                 516
Tree, placement estimate           598.6 ps (``scan_en_buf_2_0/A``)    151.2 ps (``scan_en_buf_512/A``)
Tree, routed, flow's SPEF          311.6 ps (``scan_en_buf_0_241/A``), 206.7 ps (``scan_en_buf_498/A``)
                                   read in OpenROAD
Tree, routed, sign-off's SPEF      343.5 ps (``scan_en_buf_0_241/A``)  210.2 ps (``scan_en_buf_498/A``)
Electrical at SS, both modes       3 pins over, 343.4 ps               no pin over; the design's worst
                                                                       262.7 ps, outside the tree
Setup at SS, hold at FF (sign-off) +70.4 ps, +6.2 ps                   +67.6 ps, +6.7 ps
Routing violations                 0                                   0
Global route, fullest gcell        114%                                115%
================================== =================================== ================================

The worst pin of the new tree is the far end of the link from the tap in
the third channel down the spine to the tap in the second (about 136 um,
4.8 kohm and 36.7 fF with the tap's two side branches). Routing made it
34% slower than the placement estimate, and sign-off's extraction added
2% more. At the 200 ps bound that would still give about 275 ps, under
the 320 ps limit.

Sign-off's electrical check on this layout failed only on the two rows of
``signoff/pending`` that nothing fails under any more
(``coney_ptm:electrical:slew/func/SS`` and ``slew/shift/SS``)::

    FAIL  electrical   13 of 15 items passed, 126 s
            fail pending/slew/func/SS: nothing fails under the pending row
            coney_ptm:electrical:slew/func/SS: remove the row

What is open
------------

* The two rows of ``signoff/pending`` for the scan enable tree have to go
  with this change, or the electrical check fails on them.
* Setup at SS is 2.8 ps below the last sign-off (+67.6 against +70.4 ps),
  on a link input into the head's map registers. Hold at FF is 0.5 ps
  better.
* Only the electrical and slack checks ran on this layout. The GDS was not
  made again, and the whole sign-off (with the grid's V6 markers and the
  VSS drop still open) was not run. The layout will run again for the
  grid, and the global route at the mouth under row 0 may then overflow as
  it did for several trees above; the tree's own bound at placement stays
  in force whatever the layout.
