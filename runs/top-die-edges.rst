Top: shapes past the die's north and south edges
================================================

The hand-off GDS of the top had shapes up to 27 nm outside the die at the
north and south edges, and none at the west and east edges. The GDS
read-back only printed the overhang. It now fails on any shape outside the
outline and names each layer. On the release GDS (``ea70afc``) it fails on
17 layers::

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
M1 and M2 rails on the edges, the V1 arrays        M1, V1, M2         9 nm
between them
via stacks from the edge rails to the M7 straps   V2 to V6, M3 to M6 12 to 27 nm
(22 at the north edge, 26 at the south), with
the M5 and M6 pads that the grid adds to them
the 28 ``VSS`` straps on M7, which the grid        M7                 27 nm
carries over those stacks
================================================= ================== ==========

Half of an 18 nm rail on the edge lies outside, and a cell's gate cut layer
reaches 22 nm past its row. The grid draws each M7 strap as far as its last
via, whose enclosure on M5 to M7 is 27 nm beyond the rail's centre.

Fix
---

The floorplan removes the two rows along each of the north and south edges
right after it is initialized (``flow/top_floorplan.tcl``), so no cell and
no rail stands there. Two rows go rather than one, so that the outermost
rails stay ``VSS``, as before: the same 28 straps then end 0.513 um inside
the die over the stacks of those rails, and the pin placement keeps clear
of them. ``flow/top_pins.tcl`` now finds those straps by the outermost rows
instead of by the die edge. The core area, and with it the M8 and M9
straps, is unchanged. No shape is clipped after the fact; the GDS is
streamed from the final DEF as before.

Result
------

``make top-backend THREADS=3`` ran from the floorplan on the release's bank
and top synthesis, in about 26 minutes, 23 of them in detailed routing. The
rows fell from 377 to 373 (from 0.54 to 581.58 um). The pins took the same
5,134 slots as excluded and 377 of the 818 pins moved within their regions
(I/O HPWL 51,614 to 52,448 um).

=========================================== ================= ======================
Figure                                      release (m)       edge rows removed
=========================================== ================= ======================
shapes past the die, top GDS                27 nm             0
shapes past the die, bank GDS               0                 0
detailed routing calls, route stage         1 (0 left)        4 (23, 3, 3, 0 left)
routing violations at finish                0                 0
setup, SS (flow, finish stage)              +19.3 ps          -61.7 ps, TNS -517 ps
hold, FF (flow, finish stage)               not recorded      +8.3 ps
insertion, banks' views, SS                 594.1 ps          595.1 ps (limit 595)
top cells without fill and taps             32,166            32,824
=========================================== ================= ======================

The route stage ended with no violation after its fourth call (628, 277,
373 and 124 s on three threads); the repair stages and the finish stage
left none, with no antenna violation. The new GDS passes the read-back, and
so does the bank's, whose floorplan already keeps a core margin::

    gds: build/handoff/coney_ptm/coney_ptm.gds: top cell coney_ptm, 351 cells, outline (0,0;305.262,582.12) um, all shapes (0,0;305.262,582.12) um (0 nm past the die at most)
    gds: PASS

The layout is not as good as the release's. The flow's setup at SS fails
at the map's match registers, from ``in0_flit[37]`` through the shift
mode's hold buffers (-66.3 ps in the clock report), the same registers
that the release's own flat timing check missed by 15.8 ps, and the latest
bank register stands 0.1 ps over the insertion limit.

Not checked
-----------

The release ran on seven threads and this run on three, so the change and
the thread count are not told apart here. Sign-off, the hand-off views and
the flat timing were not run on this layout. The fix has not been tried on
the flow that has since moved on.
