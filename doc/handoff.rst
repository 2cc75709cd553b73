Coney-PTM hand-off views
========================

The chip places 32 copies of ``coney_ptm`` and takes the block from these
views. ``make handoff`` writes them into ``build/handoff`` from the routed
databases of both levels, reads each of them back once in another tool, and
times the whole block flat. This file stands in that folder as its README.
What the chip must provide around the block (clocks, supplies, reset, scan)
is given in `Coney-PTM integration notes <integration.rst>`_.

Contents
--------

============================== ===========================================================
File                           Contents
============================== ===========================================================
``coney_ptm/``
``coney_ptm.gds``              the routed top, with the eight banks' GDS merged in
``coney_ptm.lef``              abstract: outline, signal pins, supply pins, obstructions
``coney_ptm_{ss,tt,ff}.lib``   timing view of the functional mode at each corner
``coney_ptm_shift_*.lib``      timing view of the shift mode at each corner
``coney_ptm.v``                routed netlist, the banks and the PLL as instances
``coney_ptm_{ss,tt,ff}.spef``  extracted parasitics of the top's own nets
``coney_ptm.{func,shift}.sdc`` constraints of each mode
``coney_ptm.budgets.txt``      the port budgets of both modes, listed from the constraints
``ptm_bank/``
``ptm_bank.gds``               the routed bank alone
``ptm_bank.lef``               abstract, with the supply on M6
``ptm_bank_{ss,tt,ff}.lib``    timing view at each corner
``ptm_bank.v``                 routed netlist
``ptm_bank.spef``              extracted parasitics
``ptm_bank.{func,shift}.sdc``  constraints of each mode
``ptm_bank.budgets.txt``       the bank's port budgets and where they are derived
``ptm_pll/``                   the PLL's abstract, timing views and behavioural model
``timing/``                    flat timing reports and their summaries
``logs/``                      the logs of the views and of each read-back
``work/``                      the top's constraints without drivers, for its timing views
============================== ===========================================================

The PLL's layout comes from the analog team, so the PLL and the banks' SRAMs
are empty cells in the GDS. The kit has one set of extraction rules, so the
three SPEF files of the top hold the same values and the bank has one file
for every corner.

Abstract of the top
-------------------

The chip sees the block through its outline, its signal pins on the
edges and layers where the layout placed them, and the supply straps under
the bumps. ``VDD`` and ``VSS`` are the M8 and M9 straps of the top grid, and
``VDD_PLL`` and part of ``VSS`` are the PLL's own M9 straps, which the bump
plan feeds directly. M1 to M7 are closed over the whole die. The routing
blockage over the PLL is carried onto M8, M9 and Pad as obstructions, cut
round the PLL's supply straps, so the chip's own wires stay off the PLL.

Timing views
------------

Each view is written from the routed layout with extracted parasitics, in a
session of its own for one mode at one corner. With several corners loaded,
a fast view would take the slow corner's clock-to-output. The views are
written from copies of the constraints without ``set_driving_cell``, since
the timing model would otherwise count the clock port's driver into every
arc, so the chip applies its own drivers.

The functional views of the top carry the pin loads and limits, the PLL
strap's checks against ``ref_clk`` and the clock tree delay from it, and no
arcs for the links and lanes. Those ports are timed against ``clk_core``,
which starts at the PLL's output inside the block, and a timing view has arcs
only from clocks at its own ports. Their budgets are in the constraints and
in ``coney_ptm.budgets.txt``: the chip times its partners on ``clk_core``
in phase with the block's port registers, as the integration notes say.
In the shift mode the core runs on ``scan_clk``, so the shift views time
every port against it.

The constraints count most port delays from the mean clock arrival at the
block's registers. They find that register with ``at_mean_arrival`` from the
SDC procedures of the sign-off command, which a tool must load to read them.

Read-back and timing
--------------------

``logs/readback_*.txt`` come from OpenROAD, which read each abstract and
timing view in a fresh session. Each checks the outline against the DEF's
die, every signal pin on the outline, the supply pins and their layers, the
closed layers, the same pins in the abstract and the timing view, and the
arcs by kind. ``logs/gds_*.txt`` come from KLayout, which found the top cell
and its outline equal to the die, and the eight banks in the top. The flat
timing check read the netlists, parasitics and constraints.

``timing/coney_ptm/summary.txt`` holds the worst setup and hold paths of the
whole block with every bank linked in, in both modes at SS, TT and FF, and
the worst path of each path group. ``timing/ptm_bank/summary.txt`` holds
the same for the bank alone on its own constraints. The reports of each
session are in the folder named for its mode and corner.
