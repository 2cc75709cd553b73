Top: the grid's via cuts and the spine's supply
===============================================

The first whole sign-off of the top (top sign-off) failed three items in
the supply grid or next to it::

    fail rule/V6.S.1-2-3: 30757 of 'Min. spacing between V6 : 45nm' at
        (154.10, 410.67) ...
    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
        the direction perpendicular to the M1 length' at (90.66, 546.35) ...
    fail drop/VSS: 2.6316 % (at most 1.5), 18.4 mV at rebuffer19608 (147.825, 244.62)

VDD read 1.33% and ``VDD_PLL`` 0.0009% in the same run. The grid changes
below are in commits ``a73a098``, ``5b52adf`` and ``6c0924f``; the last one
is the grid as it stands. Every layout run here used 4 threads a stage
(commit ``b3b1220``). The old flow at 4 threads gave the layout of
``a6bb7e9`` again, down to its global-route timing (setup WNS -49.4 ps, TNS
-748.7 ps), so the thread count changes nothing.

V6 spacing
----------

The stacks from the M2 rails to the M7 straps ended in a V6 array of 1 by 8
cuts on a 66 nm pitch, 34 nm apart, where the rule asks for 45 nm. The
stack now has a cut pitch of 0.078 um, as the banks' M6-to-M7 joins already
had, which gives 1 by 7 cuts 46 nm apart. A count of our own over the whole
die (KLayout, V6 cuts of the grid closer than 45 nm to each other) found
55,993 pairs in the GDS of ``a6bb7e9`` and none with the new grid.

The sign-off deck ran (``--only drc``, 366 of 1,829 windows) on the GDS of
the routed ``a6bb7e9`` layout with the new grid laid in by the grid script,
since no layout of the new grid has routed (see the route below). It found
no V6 marker in the grid's own arrays. Every marker it judged, but for the
two ``V0.M1.AUX.3`` markers, lies in the spine pair's columns (x from 148.5
to 150.9 um), where the new straps and stacks fall on wires that were
routed without them:

================================ ========= ================================
Rule                             Markers   Where
================================ ========= ================================
``V6.S.1-2-3``                   160       new stacks against signal V6 cuts
``M5.AUX.3``                     6,294     new M5 pads across signal M5
18 more rules, M3 to V6          2,031     the same columns
``V0.M1.AUX.3``                  2         head strip, as before
================================ ========= ================================

A routed layout would keep its wires off the pair, so these markers say
nothing about the grid itself.

V0 against M1 in the head
-------------------------

Both markers are in the signal routing, not the grid. At (90.66, 546.35) the
cell ``_22620_`` (OR2x2) has its pin B on a horizontal M1 stub, 18 nm high,
whose top and bottom edges are flush with the V0 under it. The router
joined net ``_07444_`` there with two V1 cuts stacked 36 nm apart and an
M1 wire between them that runs across the stub, so the merged M1 around
the V0 has no pair of opposite edges flush with it. The marker at (91.45,
567.13) is the same, on pin A1 of ``_20986_`` (AO21x1), net ``_07669_``.
The top routes signals from M1 upward, where the bank starts at M2, so the
cure lies in the top's routing layers, which this change leaves alone. The
deck checks a fifth of the die's windows, so there may be more of them.

Static drop in the spine
------------------------

The spine's rows are 10 um long between the banks' halos, and their M1 and
M2 rails are 18 nm wide. The die's M7 pattern put one VDD strap (153.9 um)
and one VSS strap (157.5 um) into the spine, both in its east half, so a
cell at the west end drew its ground along 9.9 um of rail. The flow's own
estimate on the routed layout of ``a6bb7e9`` shows how the drop builds up
along such a rail, from 3.7 mV at the stack to 18.1 mV at the west end
(row at 244.62 um). Where the spine meets a channel or a strip, the stacks
had been taken out for the route, and those rows drew on straps 10 um (VSS)
and 3.5 um (VDD) outside the spine.

We compared grids with the flow's estimate (banks at 25 mW, PLL at 4 mW,
fed from the bumps' pads) on the placement of ``a6bb7e9``. Figures are the
worst cell, in mV:

==================================================== ====== ====== ================
Grid                                                 VDD    VSS    Worst place
==================================================== ====== ====== ================
as in ``a6bb7e9``                                    12.2   23.6   spine at channel
one pair centred on the spine, no stacks at mouths   12.9   14.7   spine at channel
same, stacks kept everywhere, M8 and M9 at 6 um      8.5    8.5    spine at channel
die's pattern, second pair in the spine's west half  12.3   23.8   spine at channel
same, the pair keeping its stacks at the mouths      7.5    8.8    head, spine
==================================================== ====== ====== ================

The rails at the spine's ends carry more current than those beside the
banks, since the repeaters gather there, so the ends need stacks of their
own. The grid now keeps the die's M7 pattern and adds a VDD strap at 2.2 um
and a VSS strap at 4.0 um from the spine's west edge, over the whole
height. They keep their stacks where the spine meets a channel or a strip,
while the pattern's own straps there still lose theirs. Every rail in the
spine is then within 3.7 um of a strap of its net. M8 and M9 went from a
12 um to a 6 um pitch, at even spacing; they carry only the supply, and the
bumps now land on 639 (VDD) and 645 (VSS) feed points instead of 321 and
288. The bump plan's feed points for sign-off were written again from this
grid.

No layout of the new grid has been routed (next section), so the figures
after the change come from the routed layout of ``a6bb7e9`` with its grid
taken out and laid again by the grid script of ``6c0924f``:

============================== ================ ================ ===============
Figure                         ``a6bb7e9``      grid of          Source
                                                ``6c0924f``
============================== ================ ================ ===============
VDD, flow estimate             11.20 mV         5.86 mV          flow IR script
VSS, flow estimate             21.99 mV         6.68 mV          flow IR script
VDD, sign-off                  1.33%            0.54% (3.79 mV)  sign-off, ir
VSS, sign-off                  2.63% (18.4 mV)  1.02% (7.17 mV)  sign-off, ir
``VDD_PLL``, sign-off          0.0009%          0.0009%          sign-off, ir
V6 cuts under 45 nm            55,993           0                own count
============================== ================ ================ ===============

Sign-off's worst VSS place is now ``clock_trunk_1`` at (144.23, 404.46) in
the first channel, and its worst VDD place a clock buffer at (156.76,
578.61) in the head. Its run also reported that nothing fails any more
under the pending row of the VSS drop; the row stays until a routed layout
of this grid confirms the figure.

The route
---------

The grid could not be carried to a routed layout. The placer's routing
estimate reads the grid's shapes, so even the cut pitch alone gave another
placement (its first estimate read 2.366 of the target where the old grid
gave 2.350), and every placement drawn that way routed worse at the
spine's mouths than the one of ``a6bb7e9``:

================================ =========== ============ ========== ==============================
Grid                             Final HPWL  Shift hold   Global     Result
                                 (um)        buffers      route (um)
================================ =========== ============ ========== ==============================
``a6bb7e9``                      680,833     736          679,437    2 violations after the second
                                                                     detailed call
``a6bb7e9``, V6 cut pitch only   680,742     1,677        783,240    global route failed
                                                                     (GRT-0116)
centred pairs (``a73a098``)      695,844     n/a          792,007    502 violations, stage stopped
old grid on that placement       same        same         786,400    846 violations
second pair, copied              697,655     1,327        779,432    global route failed
(``5b52adf``)
second pair (``6c0924f``)        669,698     1,256        787,051    global route failed
================================ =========== ============ ========== ==============================

The detailed-route violations of ``a73a098`` sat at the four spine mouths,
most of them at the spine's edges (x near 147 and 158.5 um) rather than at
its straps. Against ``a6bb7e9``, the placement of ``6c0924f`` has 1,560
slew buffers within 6 um of a mouth (957 before) and 3,161 setup repeaters
(2,958), and the shift mode's hold repair adds some 500 more buffers. The old grid does
no better on a new placement (846 violations against 502), so the mouths'
closure, not the grid, decides the route: at ``a6bb7e9`` it holds with
little margin, and any change to the layout's inputs draws a new placement.

Open and unchecked
------------------

* No routed layout of the new grid exists, so its DRC, LVS, routing, timing
  (setup and hold) and the sign-off drop on its own placement are
  unchecked. The drop figures above rest on the placement of ``a6bb7e9``.
* The sign-off deck has seen the new grid only laid over the old routing,
  which breaks 20 rules in the spine pair's columns and none elsewhere.
* The two ``V0.M1.AUX.3`` markers come from the router's M1 wiring and stay
  until the top routes from M2.
* The flow's estimate still draws the PLL's current from one point, so it
  reads 9.72 mV on VSS and 14.41 mV on ``VDD_PLL`` at the PLL where
  sign-off reads 0.006 mV on ``VDD_PLL``.

Feeding the spine's mouths
--------------------------

The spine pair of ``6c0924f`` was taken back, so the grid is again the
die's M7 pattern on a 10.8 um pitch with M8 and M9 at 12 um (commit
``58d6143``). Its straps in the spine, VDD at 153.9 um and VSS at 157.5 um,
keep their stacks in the spine's short rows and lose them in the channels'
and strips' rows. So does the VSS strap at 146.7 um, whose centre lies
0.09 um inside the spine's west edge. A row of a channel or strip that
crosses the spine therefore draws VSS from the straps at 135.9 and 168.3
um, 32.4 um apart, and VDD from those at 142.8 and 164.7 um.

We compared grids with the flow's estimate (banks at 25 mW, PLL at 4 mW,
0.63 V, fed from the bumps' pads) on the database after the clock tree and
the shift mode's hold repair, which has the repeaters and clock buffers
that sit in the mouths. Same inputs gave the same placement twice, but
every grid change below, the M8 and M9 pitch alone included, gave a
placement of its own. Figures are the worst cell, in mV:

================================================ ====== ====== ==========================
Grid                                             VDD    VSS    Route (4 threads)
================================================ ====== ====== ==========================
``58d6143``                                      11.22  20.96  see below
same, VSS strap at 146.7 um keeps its stacks     12.47  24.29  not run
same, M8 and M9 at 6 um                          8.32   17.84  not run
pattern 0.7 um west (offset 2.0 um)              11.77  10.80  not run
same, M8 and M9 at 6 um                          10.37  8.84   315 violations after the
                                                               first call, 101 in the
                                                               second, stopped
``58d6143`` with a VSS strap at 146.0 um that    8.21   8.95   666 violations after the
keeps its stacks, M8 and M9 at 6 um                            first and second calls
================================================ ====== ====== ==========================

The worst places of ``58d6143`` are all in the mouths, VSS from 17.7 mV
(first channel) to 21.0 mV (head strip), while the spine's short rows read
4.95 mV. Along a channel row the drop rises from the stack of the nearest
kept strap to the middle of the gap: with the pattern moved west, 4.5 mV at
the VSS strap at 146.0 um and 10.8 mV at 158.9 um in the row at 401.2 um.
As long as the spine's own straps lose their stacks in the mouths, each net
has a gap of at least 21.6 um there, and the estimate stays near 10 mV on
the worse net even with M8 and M9 at 6 um.

The spine's short rows are not safe either. The placement of the second
row in the table filled the row at 378.0 um with repeaters, and its VSS rail
fell from 4.9 mV at the stack at 157.5 um to 23.7 mV at its west end, 9.9
um away. The pattern's pitch is longer than the rows, so one net always has
a single strap in them, and a rail fed from one end only.

Global routing passed on both grids that were routed, and detailed routing
failed on both. On the pattern moved west, the 101 violations of the second
call lay across the mouths, 4 of them on the column of the VSS strap at
146.0 um. On the last grid the report lists 639 of the 666: 250 in the head
strip's mouth, 192 in the channels, 144 beside the banks and 53 in the
south strip, and 105 of all these lie on the new strap's column (x from
145.5 to 146.5 um), next to the strap at 146.7 um. Neither came near the
ten that the route stage hands on to the ECO stage.

The grid of ``58d6143``, which had routed with 3 violations in the route
stage, left 85 in this worktree, after the first call (442 s) and the
second alike: 30 in the second channel's mouth, 28 in the head strip's, 24
in the spine beside the banks and 3 in the third channel's. Two builds of
its placement here matched each other. Another layout run with 8 threads
shared the machine during all the routes above, and the router's calls work
within a time cap, so the count of one route is not repeatable from its
inputs alone, and the grids above may deserve a second route.

Sign-off's ir check ran on the routed database of this last route, written
out as the final DEF, with the feed points written again from its grid
(M9 at 12 um, 321 for VDD and 288 for VSS, in place of the 639 and 645 left
over from the 6 um grid). The layout has had no ECO or finish stage:

============ ================ =========================================
Net          Drop             Worst place
============ ================ =========================================
VDD          1.17% (8.16 mV)  ``clock_group_head`` (152.12, 534.33)
VSS          2.07% (14.5 mV)  ``clock_group_channel0`` (144.72, 404.46)
``VDD_PLL``  0.0009%          ``u_pll``
============ ================ =========================================

The worst VSS place has moved from the spine's short rows to the channel
next to the spine, 1.9 um west of its edge, in the gap between the VSS
straps at 135.9 and 168.3 um. Sign-off read 2.63% on the layout of
``a6bb7e9`` and 2.07% here, on another placement, so the grid as it stands
does not pass the check, and the VSS row stays pending.

The last grid of the table (a VSS strap at 146.0 um with its stacks, M8 and
M9 at 6 um) was routed a second time, to 666 violations again, and
sign-off's ir check ran on that route stage's database with its own feed
points (639 for VDD, 645 for VSS). It passes every net, and reports that
nothing fails under the pending VSS row:

============ ================ =========================================
Net          Drop             Worst place
============ ================ =========================================
VDD          0.90% (6.28 mV)  ``rebuffer126`` (153.23, 581.85)
VSS          1.19% (8.32 mV)  ``rebuffer6048`` (148.23, 244.62)
``VDD_PLL``  0.0009%          ``u_pll``
============ ================ =========================================

Its worst VSS place is back at a spine row's west end, 9.3 um from the
strap at 157.5 um, with 2.2 mV in hand. The grid stays that of
``58d6143`` until one that feeds the mouths also routes.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* No grid that feeds the mouths has routed. The two tried left 101 and 666
  violations, and ``58d6143`` itself left 85 in the same conditions, so
  repeat routes are needed before a grid is judged unroutable.
* The estimates of the table rest on each grid's own placement before
  routing. Sign-off's ir check needs a routed layout (on a placed DEF its
  extraction finds no routed net), so only the first and the last grid have
  a sign-off figure.
* The ir figures above come from the route stage's database, without the
  ECO and finish stages, and no other sign-off check ran on it.
