Release 1.2: make signoff from a clean checkout
===============================================

``make signoff THREADS=8`` ran once from a fresh clone of commit
``29789e2``, placed beside the locked limits so that the lock check runs,
with an empty build folder. It took 63 minutes beside other work and ended
with exit status 0. It rebuilt release 1.1 from the RTL frozen at
``f1145c5``, then ECO 1 on the released bank (record "ECO 1: the error log
cleared by reads"), ran the sign-off command on all four configurations,
then the project's own checks on the design with the ECO. The final DEFs,
netlists, GDS files and timing views are identical to those of the ECO's
runs with ``--record``, and release 1.1's DEFs to those of release 1.1.

Sign-off, last lines::

    SIGNOFF PASS ptm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coney_ptm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptm_bank-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS coney_ptm-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The lock and the record passed in every configuration (35 of 35 figures
within 2% of ``runs/signoff.csv`` in each). The ECO's configurations add
the frozen check, its goals and, at the bank, seven faults in the new
clear, each caught by the bench::

    PASS  frozen  ptm_bank-eco1: ports, pins, pin_order, outline, clock_tree 0 changes
    PASS  goals   cells_added 125 (at most 137), cells_removed 79 (at most 118), cells_resized 0 (at most 0),
                  cells_moved 0 (at most 0), nets_rerouted 309 (at most 348)
    PASS  faults  7 of 7: eco1_clear_left_out and eco1_clear_count_only by run config,
                  eco1_clear_one_stage_late and eco1_saturated_count_kept by run parity,
                  eco1_clear_one_stage_early, eco1_clear_on_count_read and eco1_clear_every_bank by run retire
    PASS  frozen  coney_ptm-eco1: ports, netlist, clock_tree, logic 0 changes
    PASS  levels  coney_ptm-eco1: build/signoff/ptm_bank-eco1/report.json says PASS

The ECO's equivalence runs, in the same build::

    differing_registers: 29 registers differ between the two designs, 29 listed
    differing_registers: PASS: the differing registers are exactly the listed ones
    eco_abstract_check: PASS: outline and pins as released

Own checks, on the released top with the ECO's bank in every instance::

    flat_timing: PASS: setup and hold slack not negative and all 41146 registers timed in 4 sessions of mode and corner
    clock_insertion: latest 538.5 ps against the limit of 595 ps, margin 56.5 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact

The flat timing read +59.8 ps of setup and +39.3 ps of hold at SS, and
+6.2 ps of hold at FF, in the functional mode; +189.9 and +39.3 ps at SS
and +6.2 ps of hold at FF in shift, now with the registers behind the
clock gates timed. The banks' scan inputs held +11.4 ps at FF in both
modes. The SLVT share is 1.46% over both levels (top 1.87%, bank 1.37%).

In the same clone, ``make handoff`` then built release 1.2's hand-off
views (the released top with the ECO's bank), read each back, and ended
with exit status 0 after 17 minutes. Both GDS files keep every shape inside
their die::

    gds: build/handoff/coney_ptm/coney_ptm.gds: top cell coney_ptm, 345 cells, outline (0,0;305.262,583.2) um, all shapes (0,0;305.262,583.2) um (0 nm past the die at most)
    gds: build/handoff/ptm_bank/ptm_bank.gds: top cell ptm_bank, 169 cells, outline (0,0;146.61,121.5) um, all shapes (0,0;146.61,121.5) um (0 nm past the die at most)

The hand-off's flat timing passed in all six sessions of the top with its
eight banks (+56.6 ps of setup at SS, +6.2 ps of hold at FF, all 41,146
registers timed) and of the bank alone (all 4,409 timed).
``make test-handoff-checks`` ended ``test: PASS`` with all 31 cases as
expected.

Release 1.1 alone
-----------------

``make signoff-release-1.1`` then ran in the same clone (32 minutes,
exit status 0): both configurations of release 1.1 signed off again with
the same verdicts, and the own checks passed on release 1.1's layouts,
with the flat timing that now times every register::

    SIGNOFF PASS ptm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coney_ptm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS: setup and hold slack not negative and all 41146 registers timed in 4 sessions of mode and corner
    own checks passed: flat_timing clock_insertion slvt_share reset_check scan_check

On release 1.1 the flat timing reads +58.7 ps of setup at SS and +6.2 ps
of hold at FF in both modes. Its record gave +9.2 ps for the shift mode at
FF, when the registers behind the clock gates were not timed in that mode.

Figures
-------

Figures of the run:

================================ =========== =========== =========== ===========
Figure                           ptm_bank    ptm_bank    coney_ptm   coney_ptm
                                 1.1         ECO 1       1.1         ECO 1
================================ =========== =========== =========== ===========
setup slack, worst mode, SS      +84.1 ps    +83.7 ps    +56.9 ps    +56.9 ps
hold slack, worst mode, FF       +10.7 ps    +10.7 ps    +6.9 ps     +6.9 ps
port skew, worst corner          9.2 ps      9.1 ps      35.4 ps     35.4 ps
static drop, worst rail          0.37%       0.37%       1.29%       1.29%
power on the workload            36.25 mW    36.25 mW    302.04 mW   302.06 mW
coverage, lines and branches     99.6, 98.9% 99.6, 99.5% 99.8, 99.4% 99.8, 99.7%
mutants, all and control         27/30 20/20 27/30 20/20 29/30 19/20 29/30 19/20
================================ =========== =========== =========== ===========

The bench's new cases cover the bank's error-log branch that release 1.1
left uncovered; the age parity branch of the compare stage stays
uncovered in both. The mutants that survive are those of release 1.1,
listed with their reasons in the README.
