Top: shapes past the die's north and south edges
================================================

The hand-off GDS of the top had shapes up to 27 nm outside the die at the
north and south edges, and none at the west and east edges. The GDS
read-back only printed the overhang. It now fails on any shape outside the
outline and names each layer. On the release GDS (``ea70afc``) it fails on
17 layers, for example::

    gds: FAIL: shapes on 10/0 reach 22 nm past the die ((0,-0.022;305.262,582.142) um)
    gds: FAIL: shapes on 50/0 reach 27 nm past the die ((0.048,-0.027;302.85,582.147) um)
    gds: FAIL: shapes on 70/0 reach 27 nm past the die ((0.064,-0.027;298.172,582.147) um)

Cause
-----

The floorplan's core area was the whole die, so the first row stood on the
south edge and the last row's top on the north edge. Every shape outside
the die belongs to those two rows and the grid on their outer rails. No pin
and no routed signal wire was outside: the 818 pins lie within the die, and
the wires end on them.

================================================= ================== ==========
Shapes                                            Layers             Past die
================================================= ================== ==========
cells of the edge rows (taps, fill, some 300      GATE, GCUT, LIG,   5 to 22 nm
buffers and inverters at the pins, one scan flop) V0, M1
M1 and M2 rails on the edges, the V1 arrays       M1, V1, M2         9 nm
between them
via stacks from the edge rails to the M7 straps   V2 to V6, M3 to M6 12 to 27 nm
(22 at the north edge, 26 at the south), with
the M5 and M6 pads that the grid adds to them
the ``VSS`` straps on M7 over those stacks (28    M7                 27 nm
at the south edge, 24 at the north)
================================================= ================== ==========

Half of an 18 nm rail on the edge lies outside, and a cell's gate cut layer
reaches 22 nm past its row. The grid draws each M7 strap as far as its last
via, whose enclosure on M5 to M7 is 27 nm beyond the rail's centre.

Fix
---

The floorplan removes the row along each of the north and south edges
right after it is initialized (``flow/top_floorplan.tcl``), so no cell and
no rail stands on the edges. The outermost rails are then ``VDD``, 0.27 um
inside, and the ``VDD`` straps end over their stacks 0.243 um inside the
die (28 at the south edge, 24 at the north). ``flow/top_pins.tcl`` keeps the pins clear of the straps that reach the
outermost rows, found by those rows instead of the die edge, which leaves
out the same number of slots (5,134) as before. The core area, and with it
the M8 and M9 straps, is unchanged. No shape is clipped after the fact; the
GDS is streamed from the final DEF as before.

Result
------

Each layout ran ``make top-backend THREADS=3`` from the floorplan on the
release's bank and top synthesis. To tell the change from the thread count,
the release's own flow ran the same way at ``3eb17b1``: it routed clean at
the first call and wrote a final DEF and netlist identical to the
release's. A first version removed two rows at each edge, which kept
``VSS`` on the outermost rails and the same straps for the pins.

=========================================== ============== ============== ==============
Figure                                      release flow   two rows       one row (kept)
=========================================== ============== ============== ==============
rows                                        377            373            375
shapes past the die, top GDS                27 nm          0              0
pins moved within their regions             0              377 of 818     570 of 818
violations after each routing call          0              23, 3, 3, 0    2, 2, 2, 0
routing violations at finish                0              0              0
setup, SS (flow, finish stage)              +19.3 ps       -61.7 ps       +28.8 ps
hold, FF (flow, finish stage)               +9.6 ps        +8.3 ps        +15.0 ps
insertion, banks' views, SS                 594.1 ps       595.1 ps       586.4 ps
VSS drop (flow's estimate, cells and banks) 2.57%          3.10%          3.03%
top cells without fill and taps             32,166         32,824         34,135
=========================================== ============== ============== ==============

With one row removed the route stage ended with no violation after its
fourth call (511, 114, 173 and 206 s on three threads), and the repair and
finish stages left none, with no antenna violation. The floorplan check of
the final DEF passes. Its GDS and the bank's pass the read-back, the bank's
because its floorplan already keeps a core margin::

    gds: build/coney_ptm/final.gds: top cell coney_ptm, 346 cells, outline (0,0;305.262,582.12) um, all shapes (0,0;305.262,582.12) um (0 nm past the die at most)
    gds: PASS

The two versions differ by much more than the row: the cells that stood in
the edge rows go elsewhere, global placement finds another solution, and
the rest follows, as the top's routing has done on other small changes. The
two-row layout failed setup at SS by 61.7 ps at the map's match registers,
from ``in0_flit[37]`` through the shift mode's hold buffers. The one-row
layout is better than the release in setup, hold and insertion. The flow's
drop estimate peaks at the same place in all three, a repeater in the
spine's mouth under the head strip (y 537.3 um): 19.1 mV in the one-row
layout against 16.2 mV in the release, from the cells placed there.

``make test-handoff-checks`` then wrote the top's abstract, its shift view
at SS, both hand-off SDCs and the flat timing from the one-row layout, and
ended ``test: PASS`` with all 31 cases as expected, the moved shape among
them. The hand-off's flat timing of the block passes in every session:

====== ====== ================== ==================
Mode   Corner Setup, release     Setup, one row
====== ====== ================== ==================
func   SS     +16.9 ps           +27.8 ps
func   FF     hold +9.6 ps       hold +12.4 ps
shift  FF     hold +14.1 ps      hold +14.4 ps
====== ====== ================== ==================

Not checked
-----------

Sign-off, its IR check among them, and the own flat timing and insertion
checks were not run on the new layout, and of the top's timing views only
the shift view at SS was written again. Each layout was built once. The
fix has not been tried on the flow that has since moved on, where its
effect on the placement will be another draw.

On the release's trees
----------------------

The runs above used release 1.0's clock trees. With the SLVT trees of both
levels, the taps and the kept stacks (record "Top: the supply and the
routing at the spine's mouths"), the same change no longer routed. Each run
was ``make top-backend`` from the floorplan with 7 threads:

===================== ======================================= ==========================
Floorplan             Violations after each routing call      Result
===================== ======================================= ==========================
two edge rows removed 58 in each of 8 calls, 58 in the        failed in the repair stage
                      repair stage's call
one edge row removed  44 in each of 8 calls, 43 and 33 after  33 violations at finish
                      the two repair stages
rows kept (n7)        27, 21, 21, 9, 8, 5, 5, 4; 3, then 0    routed clean
===================== ======================================= ==========================

The violations stood at the head's mouth in every run (shorts and end of
line spacing on M3, M5 and M7 in the first row above bank row 0). The rows
at the edges therefore stay in release 1.1, and its GDS has shapes up to
27 nm past the die, which the hand-off's GDS read-back reports as a
failure. Keeping the edges free without moving the placement (a larger die,
or clipping the edge rails and straps with no cell in the edge rows) was
not tried.

A margin between the rows and the die
-------------------------------------

The third way keeps every row and moves nothing relative to the rows: the
die grows by two rows (0.54 um) at the north and at the south edge, and the
core, the banks, the PLL and the pins move up with it. 0.54 um is 15 M2
pitches and an even number of rows, so the rows keep their tracks and their
orientation, and the banks still snap to the M4 pitch. The die is then
305.26 by 583.20 um (178,029 um2, against the 178,500 um2 goal); the PLL
stands in the rows' northeast corner, 0.56 um below the north edge, and
the pins keep clear of the straps by the rows' ends
(``flow/top_floorplan.tcl``, ``flow/top_pins.tcl``).

Run p1 (``make top-backend THREADS=8`` from the floorplan, with the chain
stages of record "Top: the banks' balance to the top at both corners") built
it on release 1.1's bank. The GDS read-back of its final GDS::

    gds: build/coney_ptm/final.gds: top cell coney_ptm, 341 cells, outline (0,0;305.262,583.2) um, all shapes (0,0;305.262,583.2) um (0 nm past the die at most)
    gds: PASS

Its routing, call by call: 18, 18, 9, 9, 8, 7, 5 and 4 violations in the
route stage; 4 through the functional ECO and its chain stages; 2 after
the shift mode's repair; at finish 2, then 3, 2 and 0 after the finish
stage's rounds that route the nets of the left violations again
(``flow/top_finish.tcl``, new). Every violation stood along bank row 0's
top edge in the spine (y 532.1 to 532.9 um, x 146.7 to 158.5 um) or at
channel 0's bottom, the places of the earlier runs. Sign-off's IR check on
p1 passed (1.29% at the worst rail).
