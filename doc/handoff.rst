Coney-PTM hand-off views
========================

The chip places 32 copies of ``coney_ptm`` and takes the block from these
views. ``make handoff`` writes them into ``build/handoff`` from the routed
databases of both levels, reads each of them back once in another tool, and
times the whole block flat. They are the views of release 1.4, in which the
bank and the top were both laid out from the RTL. Earlier releases are
handed off from their own commits: release 1.1 at ``3be690a``, 1.2 at
``29789e2`` and 1.3 at ``753277f``. ECO 1's scripts stay in the tree but
run only at ``753277f``, and no view here comes from them. This file stands
in that folder as its README.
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
``coney_ptm.{func,shift}.sdc`` constraints of each mode as evaluated on the routed layout
``coney_ptm.budgets.txt``      the port budgets of both modes, listed from the constraints
``ptm_bank/``
``ptm_bank.gds``               the routed bank alone
``ptm_bank.lef``               abstract, with the supply on M6
``ptm_bank_{ss,tt,ff}.lib``    timing view at each corner
``ptm_bank.v``                 routed netlist
``ptm_bank.spef``              extracted parasitics
``ptm_bank.{func,shift}.sdc``  constraints of each mode as evaluated on the routed layout
``ptm_bank.budgets.txt``       the bank's port budgets and where they are derived
``ptm_pll/``                   the PLL's abstract, timing views and behavioural model
``timing/``                    flat timing reports and their summaries
``logs/``                      the logs of the views and of each read-back
``work/``                      the top's constraints without drivers, for its timing views,
                               and each level's constraints as OpenROAD wrote them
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
arc, so the chip applies its own drivers. Without them the ports switch
in no time, and the hold slack reads less (in release 1.4's shift view at
FF, -12.8 ps without the drivers and +9.2 ps with them). The session
therefore puts the drivers back once the view is written and reports the
slack with them in its log.

The functional views of the top carry the pin loads and limits, the PLL
strap's checks against ``ref_clk`` and the clock tree delay from it, and no
arcs for the links and lanes. Those ports are timed against ``clk_core``,
which starts at the PLL's output inside the block, and a timing view has arcs
only from clocks at its own ports. Their budgets are in the constraints and
in ``coney_ptm.budgets.txt``: the chip times its partners on ``clk_core``
in phase with the block's port registers, as the integration notes say.
In the shift mode the core runs on ``scan_clk``, so the shift views time
every port against it.

Constraints
-----------

The project's own constraints count most port delays from the mean clock
arrival at the block's registers, which a procedure of the sign-off command
finds on the routed clock tree. The hand-off SDCs hold the result instead,
so they source nothing and name no other file. OpenROAD reads the hand-off
netlist with its abstracts and Liberty views and its parasitics at SS, TT
and FF, then the level's constraints of one mode, and writes them back with
``write_sdc``. Each port delay that counted from the mean arrival now names
one register clock pin as ``-reference_pin``: the register whose clock
arrival stands nearest the mean at all three corners, macros left out. The
delays of the top's ``rst_n`` and ``pll_mult`` still count from the ideal
clock edge. The file sets propagated clocks, and the chip should time the
block with them.

The constraints are evaluated in OpenROAD, and not in the layout tool,
because the two propagate clocks through the kit's clock gates differently.
With ``scan_en`` held high, OpenSTA passes no rising edge through the
gates, whose Liberty views have conditional falling arcs from the clock
beside the plain one, while the layout tool passes both edges. In shift
mode the layout tool chose a register behind a gate, which OpenSTA never
clocks on its rising edge, so OpenSTA timed no port of the bank in that
mode.

What ``write_sdc`` writes back differs in form from the project's file,
and the script that makes the hand-off file adds what it cannot write:

======================= ==================================================================
Constraint              In the hand-off SDC
======================= ==================================================================
units                   ``set_units -time ps -capacitance fF``, added from the first line
                        of the project's file, since ``write_sdc`` writes none
clocks                  as in the project's file, with ``set_propagated_clock`` on each;
                        neither level has a generated clock
case analysis           as in the project's file, with the comments of its paragraph
exceptions              as in the project's file, with the comments of their paragraph
port delays             one line for each port and minimum or maximum, with ``-add_delay``
drivers and loads       ``BUFx2_ASAP7_75t_R`` with no input transition on every input and
                        10 fF on every output, one line for each port
derates                 5% early and late as one command for cells and nets, and 10% on
                        the cells of the SRAMs and the PLL
======================= ==================================================================

``write_sdc`` names a library cell with the library of each corner loaded
(``ptm_pll_ss/ptm_pll`` and so on), which a session of one corner cannot
find. The script writes ``*/ptm_pll`` instead, drops the repeats and the
library of a driving cell, and carries the comments over. The bank's own
constraints leave the drivers out when its timing views are written; the
hand-off file always has them, so a timing view written from it must leave
them out as the project's do. The hand-off file is then evaluated once more
in the same way and must give the same commands as the project's file.

Read-back and timing
--------------------

``logs/readback_*.txt`` come from OpenROAD, which read each abstract and
timing view in a fresh session. Each checks the outline against the DEF's
die, every signal pin on the outline, the supply pins and their layers, the
closed layers, the same pins in the abstract and the timing view, and the
arcs by kind. ``logs/gds_*.txt`` come from KLayout, which checks the top
cell, its outline against the die, every shape within the die, and the
eight banks in the top.

``logs/sdc_*.txt`` come from OpenSTA, which read each hand-off SDC in a
fresh session at each corner with the hand-off netlist, parasitics and
Liberty views only. There ``source`` stops the read. Each checks that the
file runs no ``source`` and names no file, that it reads without a warning,
and that every input but the clock pins and the pins held by case analysis,
and every output, has a minimum and a maximum delay at both edges. Each
reference pin must be a register clock pin that its clock reaches at the
referenced edge. The read-back counts no unconstrained endpoints, since in
shift mode OpenSTA gives the registers behind a clock gate no rising clock
edge. How many endpoints that leaves unconstrained in release 1.4's views
is not measured. The flat timing check read the netlists, parasitics and
constraints.

``timing/coney_ptm/summary.txt`` holds the worst setup and hold paths of the
whole block with every bank linked in, in both modes at SS, TT and FF, and
the worst path of each path group. ``timing/ptm_bank/summary.txt`` holds
the same for the bank alone on its own constraints. The reports of each
session are in the folder named for its mode and corner.

In release 1.4's hand-off every read-back passed, and both GDS files keep
every shape inside their die. The flat timing of the top with its eight
banks timed all 41,152 registers in every session, with +63.4 ps of setup
at SS and +10.1 ps of hold at FF in the functional mode, and +303.0 ps of
setup at SS and +10.1 ps of hold at FF in shift. The bank alone timed all
4,409 of its registers, with +78.4 ps of setup at SS in the functional mode
and +11.4 ps of hold at FF in both modes. No path group of either level had
negative slack, and the read-back checks' own test
(``make test-handoff-checks``) ended with all 31 cases as expected.
