Top: first whole sign-off run
=============================

The routed top of commit ``a6bb7e9`` (top route closure) went through a
whole ``signoff run signoff/coney_ptm.toml --record -j 4``, with the bank's
passing run of the same GDS and RTL in its default folder. It took 38
minutes, most of them in drc (366 windows). Of 29 checks, 24 passed and
five failed; the figures it recorded are the ``coney_ptm`` rows of
``signoff.csv``.

============ ========================================================================
Check        Result
============ ========================================================================
slack        pass: setup +70.4 ps (func, SS), +517.0 ps (shift, SS); hold +6.2 ps
             (FF, both modes)
clocks       pass: port registers within 35.1 ps of the mean, clock slew 39.8 ps
routing      pass: 0 violations, 0 opens, 0 shorts
lvs          pass, with the banks' GDS and the SRAMs and PLL as black boxes
gatesim      pass, 24 items on the routed netlist
power        pass: 293.8 mW on the workload, 286.2 mW of it in the banks and PLL
levels       pass: the bank's own run says PASS on the same GDS and RTL
mutants      pass: 28 of 30 and 19 of 20 caught
structure    fail: 14 unread flit bits and five constant egress bits not listed
crossings    fail: the reset crossings of ``rst_n`` and the PLL lock not listed
ir           fail: VSS 2.63% (18.4 mV) at 147.8, 244.6 um; VDD 1.33%
drc          fail: 30,757 ``V6.S.1-2-3`` markers and 2 ``V0.M1.AUX.3``
electrical   fail: 3 pins of the scan enable tree at up to 343.4 ps of slew
============ ========================================================================

Excerpts::

    FAIL  drc          3 of 5 items passed, 2263 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (90.66, 546.35) ...
            fail rule/V6.S.1-2-3: 30757 of 'Min. spacing between V6 : 45nm' at
            (154.10, 410.67) ... (in the grid's via arrays, give add_pdn_connect a
            wider -cut_pitch)
    FAIL  ir           2 of 3 items passed, 780 s
            fail drop/VSS: 2.6316 % (at most 1.5), 18.4 mV at rebuffer19608 (147.825, 244.62)
    FAIL  electrical   11 of 13 items passed, 457 s
            fail slew/func/SS: 3 pins over; worst scan_en_buf_0_241/A 0.3434 ns (at most 0.32)
    SIGNOFF FAIL coney_ptm (not signed off): 24 passed; failed: structure, crossings,
            ir, drc, electrical

After the run
-------------

The structure and crossings entries went into the configuration at commit
``aafbcc2``; a run of those two checks alone then passed them (7 of 7 and 4
of 4 items). The other three failures stand in ``signoff/pending`` with
their figures and have not been run again:

* The V6 markers lie in the top grid's stacks from the M2 rails to the M7
  straps, which pdngen lays at its own cut pitch; the bank grid's M6-to-M7
  connection already has a cut pitch of 0.078 um, and the stack needs the
  same. That changes the grid, so the whole top layout has to be run
  again.
* The scan enable tree is held by case analysis in both modes, so no repair
  sees it. On the flow's own extraction its pins read 184 ps where sign-off
  reads 343 ps, so the flow cannot judge a fix yet.
* The VSS drop is at the short rows of the clock tree in the spine, which
  reach a VSS strap only along their rails (top route closure).

The project's own checks ran on the same layout (``make own-checks``), and
all five passed: flat timing of both levels (+39.4 ps setup at SS, +6.8 ps
hold at FF, shift mode +372.5 and +12.2 ps), insertion (every sink within
595 ps), SLVT share, the four-state reset simulation (12 of 12 control
outputs known) and the scan shift of all 40 chains. The floorplan check of
the routed top (``make top-check-final``) passed: 12.000 um channels, no
cell within 10 um of the PLL, the clock buffer 12.041 um from
``u_pll/clk_out``, routing on M1 to M7, 8 chains of the top's 5,872 scan
flops and the banks' 32 chain ports. The bank's routed layout is at 55.3%
utilization, over the check's band of 53 +- 2 points (placed 53.0%).

Walker's RTL: the release's sign-off
------------------------------------

Both levels were rebuilt from the RTL frozen at ``f1145c5`` with the flow of
commit ``c1c99e5``: the bank with its clock tree as before the clock and
hold work, the top with the scan enable tree, the V6 cut pitch and the
router's own options (records "Top: routing with the walker's bank" and
"Bank: clock tree, scan order and hold buffers"). The top's route left 29
violations, which the flow now passes on for sign-off to judge, and its
finish stage wrote no parasitics. The bank's whole run gave SIGNOFF PASS
(28 passed); the top's whole run (``signoff run signoff/coney_ptm.toml -j 8``,
23 minutes) passed 22 checks::

    FAIL  routing      3 of 12 items passed
    FAIL  lvs          fail shorts: 23 shorts: _06065_ to net22140, ...
    FAIL  slack        fail setup/func/SS: -0.051844 ns, in1_flit[43] to
                       u_head.u_map.gen_match[1].writer_q[0]$_DFF_P_/D;
                       5 of 13244 endpoints miss
                       fail hold/shift/FF: -0.00126 ns, in0_flit[5] to
                       u_head.u_ingress.gen_link[0].skid_flit_q[5]$_DFF_P_/D
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.097736 ns (at most
                       0.0588); 465 of 1043 port registers over
    FAIL  electrical   fail slew/func/SS: worst clock_group_head/A 0.4429 ns
                       (at most 0.32), clock_tree_node0/A 0.325 ns
    OPEN  ir           fail drop/VSS: 2.1459 % (at most 1.5), 15 mV at
                       load_slew27184 (147.879, 378)
    FAIL  drc          nothing fails under the pending rows of V6.S.1-2-3
                       and V0.M1.AUX.3 (366 of 1829 windows)

The drc check failed only on those two rows, which are gone from
``signoff/pending``; the V6 cut pitch cleared the 30,757 markers of the
first run, and the two ``V0.M1.AUX.3`` markers did not come back in the
windows judged. The scan enable tree's slew misses are gone. Structure,
crossings, coverage, mutants, gatesim, power, levels and goals passed. The
record check failed because the run was not told to record. A second run
with ``--record`` and the updated ``signoff/pending`` (22 minutes) ended
``SIGNOFF OPEN coney_ptm (not signed off): 23 passed; open: routing, ir,
lvs, slack, clocks, electrical``, with drc passing, and wrote its figures
to ``runs/signoff.csv``.

Not traced: the late head register group behind the slew and port skew
misses, and the setup misses on the link inputs, which the flow's own
timing did not see, since the finish stage had no parasitics to time with.
