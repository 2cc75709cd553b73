Coney-PTM integration notes
===========================

Coney-PTM is the tag complex of one LLC slice, and the chip places 32 copies
of ``coney_ptm``, one beside each slice. Each copy sits between its slice's
mesh stop, which sends it lookups and configuration packets on two ingress
links, and the slice's data arrays, which receive one result word per lookup
on eight result lanes. Each copy has its own PLL, which makes its 850 MHz
core clock from a 50 MHz reference. These notes give what the chip must
provide around one copy and what rests under the views it receives. The
behaviour at the ports is specified in `Coney-PTM interface
<interface.rst>`_, and the design in `Coney-PTM specification
<specification.rst>`_.

Figures come from release 1.4, in which the bank and the top were both
laid out from the RTL, and each names its run of that release (the top
sign-off, the bank sign-off, the project's own checks or the hand-off's flat
timing, record "Release 1.4"). In this RTL ``ERROR_READ`` returns the bank's
error log and clears it (interface specification, "Error log"). A figure
that no run of release 1.4 gives is marked as not measured.

Outline and abstract
--------------------

The block is 305.26 by 583.20 um (178,029 um2). Its rows span 582.12 um,
and a margin of two rows inside the north and south edges keeps every shape
of the GDS inside the die, as the hand-off's GDS check of release 1.4
confirmed. The eight banks stand in two columns beside a 12 um spine, the
head strip runs along the north edge, and the lane output registers sit in
a 10 um strip along the south edge. The PLL takes the northeast corner. The
block routes its signals on M1 to M7, which the final floorplan check of the
routed top confirmed, and its supply grid takes M8 and M9 above them.

The LEF abstract of ``coney_ptm`` holds these layers.

============= ===============================================================
Layers        Contents
============= ===============================================================
outline       the die, 305.26 by 583.20 um, origin at its southwest corner
M1 to M7      an obstruction over the whole outline
M4 and M6     signal pins on the west edge
M5 and M7     signal pins on the north and south edges, ``ref_clk`` on M5
M8            ``VDD`` and ``VSS`` straps, 1.6 um wide, each net on a 12 um
              pitch, with none over the PLL
M9            ``VDD`` and ``VSS`` straps as on M8, at right angles, and over
              the PLL its four ``VDD_PLL`` and four ``VSS`` stripes (2 um)
============= ===============================================================

The PLL is 40 by 40 um with its lower left corner at (265.248, 542.112) um.
Inside the block a 10 um keep-out holds cells away from it and a routing
blockage on every layer holds other nets off it. The chip must route
nothing over the block on M8 and M9 besides the bumps' connections to the
supply straps, and over the PLL nothing but ``VDD_PLL`` and ``VSS``. The
final floorplan check of release 1.4's routed top (``make top-check-final``)
found no cell within 10 um of the PLL and the one clock buffer on
``u_pll/clk_out`` 12.029 um from that pin.

Pins
----

Every signal pin lies on the north, south or west edge, and the east edge
has none.

====== ======================================================= =====================================
Edge   Ports                                                   Placement
====== ======================================================= =====================================
north  ``in0_*``, ``in1_*``, ``eg_*`` (262 pins)               west of the PLL keep-out
north  ``ref_clk``                                             straight above the PLL's own
                                                               ``ref_clk`` pin, 20 um east of the
                                                               PLL's west edge
south  ``laneN_valid``, ``laneN_data``, ``laneN_credit``,      each lane in one eighth of the edge,
       ``lane_reset`` (465 pins)                               lanes 0, 2, 4, 6, 7, 5, 3, 1 from
                                                               west to east
west   ``scan_clk``, ``test_mode``                             north end of the edge
west   ``rst_n``, ``pll_mult``, ``scan_en``, the top's chains  beside the head strip, but
                                                               ``scan_in[6]`` and ``scan_out[7]``
                                                               at the south end
west   bank N's chains, ``scan_in``/``scan_out`` 8 + 4N to     beside the gap just south of the
       11 + 4N                                                 bank's row
====== ======================================================= =====================================

The lane order keeps every lane on the side of its bank, so a data array
west of the spine takes lanes 0, 2, 4 and 6 and one east of it lanes 1, 3, 5
and 7.

Supplies and bumps
------------------

The block has three supply nets. ``VDD`` and ``VSS`` are the core supply at
0.7 V nominal (0.63 V at the slow corner). ``VDD_PLL`` feeds the PLL alone,
at core voltage, and the PLL's ground is ``VSS``, joined to the core ground
in metal on M8 and M9.

The bump plan is written by ``power/bump_plan.py`` from the routed layout,
and its feed points for sign-off are committed with it. Each core net has a
bump array on a 50 um pitch, 12 rows of 6 sites with 16 um pads. The two
nets share their rows and alternate along them 25 um apart, and the pattern
is centred on the die, so that each net reaches every edge alike. The VDD
site over the PLL carries ``VDD_PLL`` and lands on the PLL's supply stripes,
and the VSS site next to it lands on the PLL's ground stripes.

======== ====== ============== ===================================== =====================
Net      Bumps  Feed points    Where                                 Drop, top sign-off
======== ====== ============== ===================================== =====================
VDD      71     321 on M9      the whole block                       1.29% (9.04 mV)
VSS      72     288 on M9      the whole block, one on the PLL       1.26% (8.85 mV)
VDD_PLL  1      3 on M9        over the PLL at (265.13, 566.60) um   0.0009% (0.006 mV)
======== ====== ============== ===================================== =====================

The bump and feed point counts are those of the plan made from release
1.4's routed top. For 32 copies the chip provides 4,608 bump sites, 32 of
them for ``VDD_PLL``.

The static drop allowed is 2% on each rail, from the bumps to the cells,
shared as 0.5% inside a bank and 1.5% at the top. The bank meets its share
(0.37% at most, bank sign-off), and so does the top on every rail (VDD
1.29% at ``u_bank5``'s supply pins and VSS 1.26% at a register of the
response buffers, top sign-off). The chip's drop above the bumps is not part
of these figures and is not measured.

On the bench's workload one copy draws 301.7 mW (top sign-off), 293.9 mW of
it in the banks (8 x 36.24 mW, bank sign-off) and the PLL, so 32 copies draw
about 9.7 W. The PLL takes 4 mW of this on ``VDD_PLL``, the analog team's
figure.

PLL reference, straps and bypass
--------------------------------

The reference enters on ``ref_clk`` at 50 MHz from a bump above the PLL,
where the chip's clock plan must put it, one for each copy. Only the PLL
reads it. The PLL locks 32 reference edges (640 ns) after the reference runs
with a steady strap, and loses lock at once when the strap changes or the
reference stops for more than 1.5 periods. The block has no lock output, so
the chip sees a loss of lock only as the core reset it causes.

============= ========================================================================
Port          What the chip provides
============= ========================================================================
``pll_mult``  the multiplier strap from the fuse controller, 17 for 850 MHz, steady
              while the block runs. It is timed on ``ref_clk`` with 2 ns outside.
``test_mode`` low in functional operation, high and steady for a whole scan test. High
              selects ``scan_clk`` as the core clock through the bypass mux and makes
              the core ignore lock.
``scan_clk``  held low outside a scan test, 100 MHz during one
``scan_en``   low in functional operation
============= ========================================================================

Clocks and port budgets
-----------------------

The core clock ``clk_core`` is defined at the PLL output (1,176 ps), with
40 ps of setup uncertainty (20 ps of it PLL jitter) and 10 ps for hold, 5%
derates on cells and nets, and 10% on the SRAMs and the PLL, whose views
are typical only or estimates. The block exports no clock. Its budgets
assume that the mesh stop and the data arrays are clocked by ``clk_core`` in
phase with the block's port registers, so the chip's clock plan must
provide that clock to them.

``ref_clk`` has no phase relation to ``clk_core``, but one path joins them.
The PLL's timing views give ``lock`` an arc from a rising edge of
``ref_clk``, and the lock asserts the core reset of the top and of every
bank. The functional constraints bound that path like ``rst_n``, with a
maximum delay of 1,176 ps from the PLL's ``ref_clk`` pin into the reset
synchronizers and no hold check. In the hand-off flat timing that path
held +233.4 ps at SS, into the reset synchronizer of ``u_bank6``. The chip
must not declare ``ref_clk`` and ``clk_core`` asynchronous (as clock groups
or by false paths between them) in any way that removes this bound. In the
shift mode ``test_mode`` masks the lock, and no path joins ``ref_clk`` and
``scan_clk``.

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
The budget outside is counted from the mean clock arrival at the block's
registers. The hand-off SDCs give that arrival as the clock arrival at one
register, named as the ``-reference_pin`` of each port delay, the one
nearest the mean at SS, TT and FF (Coney-PTM hand-off views, section
"Constraints"). An input must arrive at the pin within the budget after the
clock edge. An output reaches the pin at most the rest of the cycle, less
the setup uncertainty, after the edge, which leaves the budget to the wire
and the partner's setup. Hold is checked with no delay outside, so an input
may change right after the edge.

=============================== ============ ============ ==================================
Ports                           Mode         Outside      Inside
=============================== ============ ============ ==================================
``in0_*``, ``in1_*``, ``eg_*``  func         470 ps       outputs valid 666 ps after the edge
``laneN_*``, ``lane_reset``     func         530 ps       outputs valid 606 ps after the edge
``scan_in``, ``scan_out``       func         100 ps       carry nothing outside a shift
``rst_n``                       func, shift  asynchronous assertion within 1,176 ps of the
                                                          pin, no hold relation
``pll_mult``                    func, shift  2,000 ps     on ``ref_clk``, into the PLL
scan and every other port       shift        4,000 ps     on ``scan_clk`` (10 ns)
=============================== ============ ============ ==================================

In the top sign-off the worst setup slack at SS was +44.1 ps in the
functional mode and +394.0 ps in shift, and the worst hold slack at FF
+8.2 ps in the functional mode and +7.4 ps in shift. The registers on port
paths stood within 17.4 ps of the mean clock arrival at every corner (at
most 58.8 ps allowed), the most at FF. The project's own flat check, which
counts the banks' registers into the mean clock arrival, passed in both
modes at SS and FF with all 41,152 registers timed (functional mode
+64.2 ps of setup at SS and +10.1 ps of hold at FF, own checks of release
1.4).

The slack of each port alone is not recorded. Of the port paths in the top
sign-off, the worst output had +184.5 ps of setup at SS (``lane4_valid``)
and +47.8 ps of hold at FF (``eg_data[0]``), and the worst input hold was
+7.4 ps at FF in shift (``lane4_credit``). In the hand-off flat timing the
worst setup path of the functional mode at SS starts at a link input
(``in1_flit[40]``, +63.4 ps).

The ``ptm_bank`` views carry the bank's own budgets, its share of each
boundary cycle with the top. From the bank's port, 600 ps are outside on the
request, response, release and ``init_done`` ports, 350 ps on the lane
ports, and inputs change no sooner than 30 ps after the edge. The bank's
``rst_n`` must reach its synchronizer within 400 ps.

Link partners
-------------

The ingress and egress links are valid/ready links, with ``in0_ready``,
``in1_ready`` and ``eg_valid`` driven from registers, so the partner can use
them early in the cycle. Lookups produce no egress response and every other
packet gets exactly one, in any order. The mesh stop matches a response to
its packet by source ID, so it must not reuse a source ID for a
configuration packet while an earlier packet with that ID still waits for
its response.

The egress partner may hold ``eg_ready`` low. Responses then wait in the
block, up to nine of them (eight in the egress queue and one in the output
register). Once that space is full, configuration packets wait at ingress
and hold the lookups behind them, so a partner that holds ``eg_ready`` low
for long stops lookups too.

Data arrays
-----------

Lane N carries the results of bank N. A lane word is offered for one cycle
with ``laneN_valid`` high and has no ready, so the data array must always
take it. The words of one lane arrive in the bank's order and must be
handled in that order. A walker writeback (kind 2) names the set, way, owner
and address tag of a dirty line. It always arrives before the word of any
later fill of that way, so a data array that keeps lane order reads the line
out before the refill.

Each lane starts with 16 credits, one for each of the data array's 16 lane
buffers, which the data array must have. It pulses ``laneN_credit`` for one
cycle for each buffer it frees and never returns more credits than words
received. A credit returns to the bank at the earliest 9 cycles after the
word that used it was issued, when the data array pulses in the cycle after
it takes the word. Sixteen credits cover that loop, so a lane carries one
word per cycle while the data array frees each buffer within about five
cycles. A lane without credit stops its bank, and then the ingress links.

Reset and lane reset
--------------------

``rst_n`` is asynchronous and active low. The core enters reset at once,
without a clock edge, when ``rst_n`` falls or, outside test mode, when the
PLL loses lock. While the core is in reset, ``in0_ready``, ``in1_ready``,
``eg_valid`` and every ``laneN_valid`` are low and ``lane_reset`` is high.
Accepted packets without a response and lookups without a lane word are
dropped, and their partners must not wait for them. The four-state reset
simulation of release 1.4's routed top (own checks) found all 12 of these
control outputs known in every cycle after the release.

Power-up runs in this order.

#. The supplies come up with ``rst_n`` low or high, ``test_mode`` and
   ``scan_en`` low, and ``pll_mult`` at its value.
#. The reference starts. The PLL locks 32 reference edges later (640 ns).
#. The core leaves reset two core clock edges after both ``rst_n`` and lock
   are high, and ``lane_reset`` falls at that edge.
#. Each bank clears its tags for 256 cycles (about 301 ns), and the ingress
   links open when all banks are done, about 305 ns after the later of
   ``rst_n`` and lock. With ``rst_n`` already high they open about 945 ns
   after the reference starts. The first flit offered when ready rises is
   accepted.

These times follow from the design as the specification's Reset section
derives them. In the reset simulation of release 1.4's routed top,
``rst_n`` rose 16 core cycles after lock and ``in0_ready`` was high 260
core cycles (306 ns) later.

``lane_reset`` rises asynchronously whenever the core enters reset, so the
data arrays must treat its rising edge as asynchronous. It falls on a
``clk_core`` edge, timed with the lanes' 530 ps. While it is high, the data
arrays must empty their lane buffers and send no credit pulse, and they must
not send one later for a word received before it. When it falls, each lane
starts again with 16 credits, and the first word comes after the tag clear.
A reset from a loss of lock therefore reaches the data arrays as well.

Scan
----

Scan uses the PLL bypass, so the reference may be stopped during a test.
``test_mode`` must be static during a test, and ``rst_n`` must stay high
while shifting. With ``scan_en`` high each scan flop shifts one place at
each ``scan_clk`` edge. The chains invert, so a bit comes out inverted after
an odd number of flops. The reset synchronizers are on no chain.

There are 40 chains per copy, 1,280 for the chip, with 41,134 scan flops
in a copy. The lengths below are those that the scan check of release 1.4
(own checks) read from the routed netlists.

=========================== =========================== ===========================================
Chains                      Ports                       Length
=========================== =========================== ===========================================
top, 8 chains               ``scan_in[7:0]``,           816 or 817 flops on chains 0 to 5, 491 on
                            ``scan_out[7:0]``           chain 6 and 487 on chain 7, 5,878 in all
bank N, 4 chains each       ``scan_in[11+4N:8+4N]``,    1,101 flops on the first, 1,102 on the
                            the same ``scan_out`` bits  others, 4,407 a bank
=========================== =========================== ===========================================

The longest chain has 1,102 flops, so a load takes 1,102 ``scan_clk``
cycles (11.0 us at 100 MHz). All 40 chains shifted correctly in the same
scan check. Fault coverage is not measured.

Hand-off views
--------------

``make handoff`` builds the views of release 1.4 from a clean checkout into
``build/handoff/``. Earlier releases are handed off from their own commits
(release 1.1 at ``3be690a``, 1.2 at ``29789e2`` and 1.3 at ``753277f``).

=================== ================================================================
View                Contents
=================== ================================================================
GDS                 ``coney_ptm`` with the eight banks merged, and ``ptm_bank``
                    alone. The SRAMs and the PLL are empty cells in it.
LEF                 the abstract of ``coney_ptm`` (above), of ``ptm_bank``, and the
                    PLL's view
Liberty             timing views of ``coney_ptm`` and ``ptm_bank`` at SS, TT and
                    FF, and the PLL's views
netlist             routed Verilog of ``coney_ptm`` and ``ptm_bank``
SPEF                extracted parasitics of both levels for each corner
SDC                 constraints of both levels in the ``func`` and ``shift`` modes, as
                    evaluated on the routed layout; they source no other file
=================== ================================================================

The kit has one set of extraction rules, so the SPEF of each corner comes
from the same rules. The PLL's layout comes from the analog team, and this
hand-off carries only its abstract, its timing views and its behavioral
model.

What rests on abstract and typical-only models
----------------------------------------------

The tag and age SRAMs are the platform's abstract memories
(``fakeram_256x128``, ``fakeregfile_128x64``), with a typical Liberty view
only. The PLL's views are the project's own, and their reference-side
figures are estimates of the analog team's. These figures rest on them.

* Timing at every corner uses the typical SRAM view with 10% derates, and
  the PLL's view with 10%. The setup and hold slack above are only as good
  as those views.
* The SRAMs' power is a fixed estimate, 3 mW for each tag SRAM and 1.5 mW
  for each age SRAM (15 mW a bank, 120 mW for the block), and the PLL's
  4 mW is the analog team's. The power figures (301.7 mW a copy, bank
  36.24 mW) and every static drop above are estimates that rest on them.
* LVS treats the SRAMs and the PLL as black boxes, and the GDS has no layout
  for them, so the chip must merge their layouts from their providers before
  its own DRC and LVS.
* Gate-level simulation uses the project's own SRAM and PLL models.

Status
------

Both levels of release 1.4 are signed off, and every hand-off view of
release 1.4 is read back (record "Release 1.4"). The README keeps the
current state and every open item with its figure.
