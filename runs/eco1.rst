ECO 1: the error log cleared by reads
=====================================

ECO 1 makes ``ERROR_READ`` clear the bank's error log after reading it
(interface specification, "ECO 1: ``ERROR_READ`` clears the error log").
The RTL change is one term in the write stage's error-log register: the
read's flag in the select register clears the log at the edge where the
response takes it. We made it as a late change on the signed-off
databases of release 1.1, not as a new build. The patch in ``eco/eco1``
is applied to a copy of the frozen RTL and bench, the patched bank is
synthesized with the bank's own script, and ``flow/bank_eco.tcl`` changes
the released bank's routed database. The figures below come from the
ECO's build in the working build of release 1.1 (the layouts of
``3be690a``), and from the sign-off runs with ``--record`` on it that wrote
the ECO's rows of ``runs/signoff.csv``.

The stage
---------

Synthesis of the patched RTL gave 17,723 cells against 17,714, with every
register under its frozen name. The stage reads the 29 registers of
``eco/eco1/registers`` (``u_write.error_seen``, ``error_way[3:0]``,
``error_set[7:0]`` and ``error_count[15:0]``), walks each one's data-input
cone in the patched netlist back to register outputs, macro outputs, ports
and ties, and finds 125 gates and 44 leaves. Every leaf is found in the
released database by the same instance and pin (all read ``QN`` of scan
flops), and the stage stops on a leaf it cannot find, a register or clock
cell among the new gates, or a register name it does not know; each of
those stops was seen once on a broken input. The new gates are connected,
each register's ``D`` moves to its new cone (``SI`` and ``SE`` stay), and
the old gates left without a load are swept: 79 of the 118 old-cone cells
in the database, while 39 stay because other logic reads them.

.. image:: ../doc/images/ptm_bank-eco1.png
   :width: 400
   :alt: the ECO's bank with its new cells highlighted

The ECO's bank, with the 125 new cells highlighted (``make doc-images``).
Most stand beside the error-log registers, west of the first tag SRAM; a
few inverters stand beside the leaves' drivers.

The new cells start at the mean of the pins they connect, an inverter on
a leaf beside that leaf's driver, and are legalized with every other cell
locked. In a first trial without the inverter rule the select stage's set
nets grew from about 5 to 40 um and an unchanged path into the compare
stage lost 44 ps of setup at SS; with it, none did. Global routing runs
incrementally, the 205 nets whose pins changed are ripped up, and the
detailed router cleared its 55 first-pass markers in 6 iterations of its
first call. The routed repair that the stage holds for a setup slack under
10 ps or any hold miss was not needed. The bank's own finish then laid the
fill, wrote the database, DEF, netlist and SPEF, and the bank's own
scripts wrote the abstract, the three timing views (one corner a session)
and the GDS. The abstract is identical to the released one, so the top's
database needs no change; ``flow/eco_abstract_check.py`` holds the outline
and all 286 pins to the released abstract before the top's GDS is merged.

========================== =========== ===========
Cells, bank                Released    ECO 1
========================== =========== ===========
synthesized                17,714      17,723
placed, no fill or taps    19,688      19,734
added by the stage         n/a         125
removed by the stage       n/a         79
resized or moved           n/a         0
========================== =========== ===========

Added: 47 INVx1 (RVT) and 5 INVx1 (LVT), 20 AO32x1, 13 AO21x1, 9 OA211x2,
9 AND2x2, 5 AND3x1, 4 OR2x2, one INVx8 (LVT, a copy of the reset's
inverter) and 12 others. Removed: 19 INVx1, 16 AO32x1, 12 AO221x1, 6
OA21x2, 5 OA331x1, 5 AND2x2 and 16 others.

Sign-off's frozen check, start ``build/ptm_bank/final.def``::

    PASS  frozen       5 of 5 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
    PASS  goals        6 of 6 items passed
      die_area_um2 17813 (at most 17900), cells_added 125 (at most 137), cells_removed 79 (at most 118),
      cells_resized 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 309 (at most 348)

The 309 rerouted nets are the 205 whose pins changed, the 79 removed with
their drivers and 25 nets of neighbours whose wiring the router changed,
none of them a clock net. The bounds come from the synthesized
difference: 125 cells in the new cones and 10% for repair buffers, at most
the 118 cells of the old cones, and both cones' nets with their leaves and
data inputs (316) and 10% for neighbours.

Equivalence
-----------

=============================================== ============== ========
Run                                             Verdict        Time
=============================================== ============== ========
ECO netlist against the patched RTL             equal          22 s
ECO netlist against the frozen RTL              differ         28 s
released netlist against the frozen RTL         equal          22 s
released netlist against the ECO netlist        differ, at the 4 s
                                                29 registers
patched synthesis against the frozen RTL,       differ, at the 12 s
once while the stage was written                29 registers
=============================================== ============== ========

The checker names the differing registers usefully only between designs
whose clock-gate copies pair by name (see the tools' notes), so the
registers come from the comparison of the two routed netlists, and
``differing_registers.py`` passes only when they are exactly the list::

    differing_registers: 29 registers differ between the two designs, 29 listed
      u_write.error_count[0] ... u_write.error_count[15], u_write.error_seen,
      u_write.error_set[0] ... u_write.error_set[7], u_write.error_way[0] ... u_write.error_way[3]
    differing_registers: PASS: the differing registers are exactly the listed ones

Sign-off's own equivalence checks agree: ``equiv`` proved 4,409 of 4,409
registers' next states equal to the patched synthesis, and ``rtl`` equal to
the patched RTL.

Function
--------

The patched bench (``eco/eco1/bench.patch``) gives the reference model the
new rule, with walker errors allowed any split over the reads that the
rule permits, and adds the design review's cases (E1 to E10) to run
``parity``. On the frozen RTL the patched bench fails runs config, parity
and random seed 3, and every new case fails when run alone but
``read_at_open``, where reset empties the log in both designs. Seven
faults planted in the patched copy's clear (left out, a stage early, a
stage late, the count alone, a saturated count kept, cleared by a count
read, cleared in every bank) each fail the bench in sign-off's faults
check. Coverage on the patched copy is 99.6% of lines and 99.5% of
branches, and the mutants check caught 27 of 30 and 20 of 20, with the
survivors of release 1.1 (14, 24 and 29, none in the error log).

Timing and drop, before and after
---------------------------------

===================================== ============ ============
Bank, sign-off                        Released     ECO 1
===================================== ============ ============
setup slack, worst mode, SS           +84.1 ps     +83.7 ps
hold slack, worst mode, FF            +10.7 ps     +10.7 ps
setup at the changed registers, SS    +287.9 ps    +107.4 ps
hold at the changed registers, FF     +36.8 ps     +49.6 ps
static drop, worst rail               0.37%        0.37%
power on the workload                 36.25 mW     36.25 mW
wire length                           207,398 um   209,002 um
===================================== ============ ============

The changed registers' slacks are the stage's own, on its extraction. The
new cone reads the read flag and the count in more levels than the old,
so their setup fell by 180 ps, and they are still far from the worst
path.

===================================== ============ ============
Top, sign-off                         Released     ECO 1
===================================== ============ ============
setup slack, functional, SS           +56.9 ps     +56.9 ps
setup slack, shift, SS                +281.1 ps    +281.2 ps
hold slack, worst mode, FF            +6.9 ps      +6.9 ps
port skew, FF                         35.4 ps      35.4 ps
static drop, VDD                      1.292%       1.292%
static drop, VSS                      1.244%       1.244%
power on the workload                 302.04 mW    302.06 mW
cells of all levels                   160,941      161,013
===================================== ============ ============

The top's layout is the released one, so its wires, parasitics and
slack inside it are unchanged, and the bank's timing views moved by under
0.5 ps at TT and FF. Sign-off's frozen check of the top, with the
released top's netlist as its start, passed on ports, netlist, clock tree
and logic::

    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
      ptm_bank: build/signoff/ptm_bank-eco1/report.json says PASS

Both runs with ``--record``::

    SIGNOFF PASS ptm_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS coney_ptm-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

What went unchecked
-------------------

* The stage's routed repair branch was never taken, so it has not run.
* The frozen checker cannot compare the top's layout with itself (see
  above), so the top's placement, layers, pins and outline rest on the DEF
  being the released file and on the abstract check.
* Which registers change was derived from the RTL change and held to the
  checker's list; the copied cones duplicate a few gates the database had
  (the reset inverter, inverters on the select set), which costs cells and
  no timing.
* The bench's walker model follows one retire exactly; with joined walks
  it checks walker errors against their lower bounds only.
