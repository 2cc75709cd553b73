Coney-PTM integration notes
===========================

Coney-PTM is the tag complex of one LLC slice. It sits between the slice's
mesh stop, which sends it lookups and configuration packets, and the slice's
data arrays, which receive one result word per lookup on eight result lanes.
It contains a PLL, which makes the 850 MHz core clock from a 50 MHz
reference. These notes give what the chip must provide around the block. The
behaviour at the ports is specified in `Coney-PTM interface
<interface.rst>`_, and the design in `Coney-PTM specification
<specification.rst>`_.

Ports and clocks
----------------

The die is 305.26 by 582.12 um. The links are on the north edge, the result
lanes on the south edge, and scan, straps and reset on the west edge beside
the head strip. The PLL is in the northeast corner.

====================== ======================================== ============ ======= ===================
Interface              Ports                                    Clock        Edge    Budget outside
====================== ======================================== ============ ======= ===================
ingress links          ``in0_valid``, ``in0_ready``,            ``clk_core`` north   470 ps in and out
                       ``in0_flit[95:0]``, ``in1_*`` alike
egress link            ``eg_valid``, ``eg_ready``,              ``clk_core`` north   470 ps in and out
                       ``eg_data[63:0]``
result lanes           ``laneN_valid``, ``laneN_data[55:0]``,   ``clk_core`` south   530 ps in and out
                       ``laneN_credit`` (N = 0 to 7)
lane reset             ``lane_reset``                           see Reset    south   530 ps on release
PLL reference          ``ref_clk``                              50 MHz       north   clock
PLL strap              ``pll_mult[5:0]``                        static       west    none
reset                  ``rst_n``                                asynchronous west    none
scan                   ``scan_clk``, ``scan_en``,               ``scan_clk`` west    ``shift`` mode
                       ``test_mode``, ``scan_in[39:0]``,
                       ``scan_out[39:0]``
====================== ======================================== ============ ======= ===================

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
The budgets outside are the part of the 1,176 ps cycle left to the partner
and the wiring to it, counted from the mean clock arrival at the block's
port registers. A partner that drives an input must therefore have it stable
470 ps after the clock edge (530 ps on the lanes), and an output is valid
706 ps after the edge (646 ps on the lanes), which leaves the rest of the
cycle to the wire and the partner's setup. Hold is checked with no delay
outside.

The block exports no clock. Its budgets assume that the mesh stop and the
data arrays are clocked by ``clk_core`` in phase with the block's port
registers, so the chip's clock plan must provide that clock to them.

Link partners
-------------

The ingress and egress links are valid/ready links. A transfer happens at a
rising edge where valid and ready are both high. ``in0_ready``,
``in1_ready`` and ``eg_valid`` come from registers. The partner can use them
early in the cycle, and the block does not wait for the partner's valid or
ready in the same cycle.

Lookups produce no egress response. Every other packet gets exactly one, and
responses leave in any order. The mesh stop matches a response to its packet
by source ID, so it must not reuse a source ID for a configuration packet
while an earlier packet with that ID still waits for its response.

The egress partner may hold ``eg_ready`` low. Responses then wait in the
block, up to nine of them (eight in the egress queue and one in the output
register). Once that space is full, configuration packets wait at ingress
and hold the lookups behind them. A partner that holds ``eg_ready``
low for long therefore stops lookups too.

Data arrays
-----------

Lane N carries the results of bank N. A lane word is offered for one cycle
with ``laneN_valid`` high and has no ready, so the data array must always
take it. Lookups of one bank leave on its lane in the bank's processing
order, and the data array must handle the words of one lane in the order
they arrive. A walker writeback (kind 2) names the set, way, owner and
address tag of a dirty line. It always arrives before the word of any later
fill of that way, so a data array that keeps lane order reads the line out
before the refill. Every other lane word carries its lookup's source ID.

Credits:

* Each lane starts with 16 credits after reset, one for each of the data
  array's 16 lane buffers. The data array must have those 16 buffers.
* A one-cycle pulse on ``laneN_credit`` returns one credit. The data array
  pulses once for each buffer it frees, and does not return more credits
  than words received.
* The block sends nothing without a credit. A lane without credit stops its
  bank, and then the ingress links.
* A credit returns to the bank at the earliest 9 cycles after the lookup that
  used it was issued, when the data array pulses in the cycle after it takes
  the word. Sixteen credits cover that loop, so a lane carries one word per
  cycle while the data array frees each buffer within about five cycles.

While ``lane_reset`` is high, the data arrays must empty their lane buffers
and send no credit pulse, and they must not send one later for a word
received before it. When it falls, each lane starts again with 16 credits.
``lane_reset`` rises asynchronously, without a clock edge, whenever the core
enters reset, and falls on a ``clk_core`` edge. The data arrays must treat
its rising edge as asynchronous.

PLL
---

The PLL is a 40 by 40 um black box from the analog team, placed in the
northeast corner with a 10 um keep-out for cells and a routing blockage over
it for all other nets.

* Supply: ``VDD_PLL`` at core voltage from separate bumps over the PLL,
  drawing 4 mW. Its ground is the core ``VSS``, joined in metal. The chip
  must provide the ``VDD_PLL`` bumps and keep the chip's core power wiring
  off the PLL.
* Reference: 50 MHz on ``ref_clk`` from the bump above the PLL, where the
  chip's clock plan puts it. The pin sits on the north edge right above the
  PLL's reference pin.
* Strap: ``pll_mult[5:0]`` from the fuse controller, 17 for 850 MHz. It must
  be steady. Any change drops lock at once and resets the core.

The core supply is fed from a bump array on a 50 um pitch for each of
``VDD`` and ``VSS`` over the whole block, the two nets alternating 25 um
apart along shared rows, and the top grid takes M8 and M9. The bump plan is
``power/bump_plan.py``; its sites and feed points for the routed block are
in ``power/coney_ptm.sources.toml``. One ``VSS`` bump lands on the PLL's
ground stripes and one ``VDD_PLL`` bump on its supply stripes.
The static IR drop allowed inside the block is 2% on each rail, from the
bumps to the cells.

Reset and lock
--------------

``rst_n`` is asynchronous and active low. The core enters reset at once when
``rst_n`` falls or, outside test mode, when the PLL loses lock (the
reference stopped for more than 1.5 periods, or a changed strap). The block
has no lock output, so the chip sees a loss of lock only as a core reset.

While the core is in reset, ``in0_ready``, ``in1_ready``, ``eg_valid`` and
every ``laneN_valid`` are low and ``lane_reset`` is high. Accepted packets
without a response and lookups without a lane word are dropped, and their
partners must not wait for them.

The core leaves reset two core edges after ``rst_n`` and lock are both high.
Each bank then clears its tags for 256 cycles (about 301 ns), and the
ingress links open when all banks are done, about 305 ns after the later of
the two. At power-up the PLL locks 32 reference edges (640 ns) after the
reference runs with a steady strap, so with ``rst_n`` already high the links
open about 945 ns after the reference starts. The first flit offered when
ready rises is accepted.

Scan
----

Scan uses the PLL bypass. With ``test_mode`` high the core runs on
``scan_clk`` (100 MHz) and lock is ignored, so the reference may be stopped.
``test_mode`` must be static during a test, and ``rst_n`` must stay high
while shifting.

There are 40 chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's
chains, and ``scan_in[8+4N+3:8+4N]`` and ``scan_out`` of the same bits are
bank N's. With ``scan_en`` high each scan flop shifts one place at each
``scan_clk`` edge. The chains invert, so a bit comes out inverted after an
odd number of flops. Chain lengths and order come with the hand-off netlist.
The reset synchronizers are not on any chain.

Hand-off views
--------------

``make handoff`` builds all views from a clean checkout into
``build/handoff/``.

=================== ================================================================
View                Contents
=================== ================================================================
GDS                 ``coney_ptm`` with the eight banks merged, and ``ptm_bank`` alone
LEF                 abstract of ``coney_ptm``, of ``ptm_bank``, and the PLL's view
Liberty             timing views of ``coney_ptm`` and ``ptm_bank`` at the slow
                    and fast corners, and the PLL's views
netlist             routed Verilog of ``coney_ptm`` and ``ptm_bank``
SPEF                extracted parasitics of both levels
SDC                 constraints of both levels in the ``func`` and ``shift`` modes,
                    with the bank's port budgets
timing reports      flat timing of the whole block across both levels
=================== ================================================================

The PLL's layout comes from the analog team. This hand-off carries only its
abstract, its timing views and its behavioral model.

Status
------

The block is handed off as built. What is signed off and what is still open
(each with its figure) is kept in the README, which holds the current state.
