Hand-off views and their flat timing
====================================

The views come from the routed databases of main commit ``a6bb7e9`` (top
route closure), and for the bank from the same RTL and flow as its sign-off
at ``2349849``. No layout stage ran again: ``make handoff`` at commit
``fcf8464`` wrote and copied the views, read each of them back and timed the
block flat in 8 minutes 21 seconds on two threads, most of it in the flat
timing sessions, run two at a time. ``make test-handoff-checks`` then ran
the read-back checks on the good views, which passed, and on 13 broken copies,
each of which failed (13 seconds).

Read-back
---------

================================ ============ ============================================
View                             Read by      Result
================================ ============ ============================================
``coney_ptm.lef`` with each of   OpenROAD     pass: 305.262 by 582.120 um as the DEF's die,
its six timing views                          818 signal pins on the outline, ``VDD``,
                                              ``VSS`` and ``VDD_PLL`` on M8 and M9, M1 to
                                              M7 closed
``coney_ptm_{ss,tt,ff}.lib``     OpenROAD     pass: the same 818 pins, 14 arcs (the PLL
                                              strap's 6 setup and 6 hold checks and the
                                              clock tree delay from ``ref_clk``)
``coney_ptm_shift_*.lib``        OpenROAD     pass: 1,595 arcs (236 setup, 235 hold,
                                              1,118 clock to output)
``ptm_bank.lef`` and its views   OpenROAD     pass: 284 pins, 565 arcs at each corner
PLL abstract and views           OpenROAD     pass: 9 pins, 13 arcs at each corner
``coney_ptm.gds``                KLayout      pass: top cell ``coney_ptm``, outline equal
                                              to the die, 8 placements of ``ptm_bank``
``ptm_bank.gds``                 KLayout      pass: outline and every shape within the die
netlists, SPEF, SDC of both      OpenSTA      pass: all nets annotated, no unexpected
levels                                        warning, in all 12 sessions below
================================ ============ ============================================

Flat timing
-----------

The top with its eight banks linked in, extracted parasitics of both levels,
one session for each mode and corner (``timing/coney_ptm/summary.txt``):

====== ====== ========== ======== =========================================================
Mode   Corner Setup ps   Hold ps  Worst hold endpoint
====== ====== ========== ======== =========================================================
func   SS     +39.4      +23.9    ``u_bank1/u_compare.compare_present[3]``, pin SI
func   TT     +215.4     +17.4    ``u_head.gen_mapped[0].addr_q[44]``, pin D
func   FF     +300.7     +6.8     ``u_head.u_ingress.gen_link[0].skid_flit_q[3]``, pin SI
shift  SS     +372.5     +43.6    ``u_head.mapped_bank_need[10]``, pin SI
shift  TT     +601.7     +25.4    ``u_head.u_response.gen_bank[4]...arrival_data[32]``, pin SI
shift  FF     +732.1     +12.2    ``u_head.u_response.gen_bank[1]...arrival_data[9]``, pin SI
====== ====== ========== ======== =========================================================

The worst setup path of the functional mode ends at
``u_head.u_map.gen_match[1].match_q[21]`` at every corner, and that of the
shift mode is the bounded reset assertion into ``u_bank7``'s synchronizer.
The setup figures at SS and the hold figures at FF equal those of the own
flat timing check on the same layout (top sign-off). Lines of the summary, for SS and FF::

    func   ss     setup clk_core       5      39.3  u_head.u_map.gen_match[1].match_q[21]$_DFF_P_
    func   ss     hold  clk_core       5      23.9  u_bank1/u_compare.compare_present[3]$_DFF_P_
    func   ff     hold  clk_core       5       6.8  u_head.u_ingress.gen_link[0].skid_flit_q[3]$_DFF_P_
    func   ff     hold  ref_clk        5      14.2  u_pll
    shift  ss     setup path delay     5     372.5  u_bank7/u_reset_sync.stage2$_DFF_PN0_
    shift  ff     hold  scan_clk       5      12.2  u_head.u_response.gen_bank[1].u_buffer.arrival_data[9]$_DFFE_PP_
    30 path groups in 6 sessions, 0 with negative slack

The summary's group table takes its slack from the reports at 0.1 ps, which
can read 0.1 ps lower than the check's own figure (39.3 against 39.4 at SS).
The bank alone on its own constraints reads +62.6 ps setup at SS and
+10.5 ps hold at FF in the functional mode, and +12.4 ps hold at FF in the
shift mode.

What the views leave out
------------------------

* The functional timing views of the top have no arcs for the links and
  lanes. Those ports are timed against ``clk_core``, which starts at
  ``u_pll/clk_out`` inside the block, and the timing model writes arcs only
  from clocks at the block's ports. Their budgets are in the constraints and
  in ``coney_ptm.budgets.txt``. The shift views time every port against
  ``scan_clk``.
* The sessions that write the shift views read hold -23.9 ps at FF, at
  ``u_bank6/scan_in[2]`` through the bank's timing view, with the port
  drivers taken out. Flat timing with the specification's drivers reads
  +12.2 ps in that mode and corner. The session was wrong and the view is
  right: without drivers the ports switch in no time, and the flat figure
  is that of another endpoint, since flat timing in shift mode never checks
  the bank's registers behind clock gates. The session now reports its
  slack with the drivers: on the release layout +18.7 ps through
  ``u_bank6/scan_in[2]`` and +9.6 ps at worst (section "Hold at the banks'
  scan inputs" below).
* Shapes in the top's GDS reach 27 nm past the die at the north and south
  edges: the cells of the edge rows, the rails on the edges and the via
  stacks and M7 straps over them, not the pins or their wires. The GDS
  read-back now fails on them, and the floorplan leaves the edge rows out
  (record "Top: shapes past the die's north and south edges").
* The three SPEF files of the top hold the same values, since the kit has one
  set of extraction rules.
* The constraints of both levels load the sign-off command's SDC procedures for
  the mean clock arrival, which a reader of them needs too.
* The integration notes' table of hand-off views names the slow and fast
  corners only and has not been brought up to date.

Hold at the banks' scan inputs
------------------------------

The figures in this section come from the release layout (``ea70afc``) in
shift mode at FF. There the view's session reads -16.5 ps at
``u_bank6/scan_in[3]`` and -5.4 ps at ``u_bank6/scan_in[2]``. We traced the
second with ``report_checks -path_delay min -through`` in the session and,
from ``scan_in[34]``, in OpenSTA flat on the hand-off netlists, SPEF and
SDC. OpenSTA passes no rising edge through the bank's clock gate to the
endpoint (``u_bank6/u_response.rsp_data[49]``, pin SI) while ``scan_en``
is held at 1, so the flat session leaves the path unconstrained. Without
``set_case_analysis`` on ``scan_en``, in a copy of the hand-off SDC, the
flat session times it at +40.2 ps.

====================================== ============= ============= ===========
Part of the path                       view session  flat          difference
====================================== ============= ============= ===========
reference register's clock, launch     391.0 ps      408.7 ps      +17.7 ps
``scan_in[34]`` to the bank's pin      93.4 ps       118.0 ps      +24.6 ps
clock at the bank's pin                403.2 ps      401.9 ps      +1.2 ps
view's hold arc, or the bank inside    76.6 ps       74.5 ps       +2.2 ps
slack                                  -5.4 ps       +40.2 ps      +45.6 ps
====================================== ============= ============= ===========

Three things make up the difference:

* The view's session took the port drivers out, so ``scan_in[34]``
  switches in no time. Its 20 fF net then takes 16.4 ps instead of 35.8 ps
  with the driver of the constraints, and the sharper edge takes 4.9 ps off
  the first buffer.
* The session evaluates the port budgets' reference register itself, at
  FF alone and with the banks as views, and took
  ``u_head.u_response.word[46]``. The hand-off SDC names
  ``u_lane_spine3.word_data[42]``, chosen at all three corners, whose clock
  comes 17.7 ps later at FF.
* The view is pessimistic by 3.4 ps: its hold arc is 2.2 ps larger than
  the bank's clock, data path and hold time flat, and the layout tool puts
  the clock at the bank's pin 1.2 ps later than OpenSTA.

The timing view is right, and the written view does not change (the
session's ``coney_ptm_shift_ff.lib`` is identical byte for byte). The
session's report was wrong. ``flow/handoff_timing_view.tcl`` now puts the
drivers back once the view is written, and reports the slack with them and
the three worst hold paths. On the release layout at FF in shift mode::

    timing view shift ff without drivers: setup WNS 774.7 ps, hold WNS -16.5 ps
    timing view shift ff with the constraints' drivers: setup WNS 771.6 ps, hold WNS 9.6 ps

The path through ``u_bank6/scan_in[2]`` then reads +18.7 ps, and the one
through ``u_bank6/scan_in[3]`` +9.9 ps against +31.5 ps flat with the
bank's gates clocked. The remaining difference is the reference register
and the 3 to 7 ps of the view's and the tools' pessimism.

The -23.9 ps of the a6bb7e9 layout was not traced, since that layout is no
longer built. Its +12.2 ps flat figure, like the +14.1 ps of the release,
belongs to a register of the head. Flat timing in shift mode leaves the
registers behind clock gates unclocked (4,105 of the bank's endpoints, see
"Read-back and timing" in the hand-off README), so the hold at the banks'
scan inputs is checked only through the bank's timing view, and not by the
flat timing at all.
