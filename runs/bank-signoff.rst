Bank: sign-off of the current RTL
=================================

After the walker's start-set fix (six more registers), the bank was rebuilt
from a clean checkout of commit ``1fabb5f`` (``make bank-backend``) and run
through the whole sign-off command with ``--record``. The verdict was::

    SIGNOFF OPEN ptm_bank (not signed off): 25 passed; open: mutants

Every layout, timing, DRC, LVS, power, IR, gate-level, coverage and
equivalence check passed. The one open item is the mutant score of the bench
at this level (23 of 30 caught, 26 needed), which stands in the pending list
while directed cases for the survivors are added.

========================== ================ ================
Figure                     First route      This run
========================== ================ ================
Die                        146.34 x 121.5   146.61 x 121.5
Synthesized cells          17,310           17,507
Placed cells               21,358           21,932
Utilization                55.2%            55.3%
Setup slack, func SS       +92.3 ps         +71.6 ps
Hold slack, func FF        +12.4 ps         +11.3 ps
Clock latency at SS        206 ps           213 ps
Clock skew                 23 ps            32 ps
Port register skew         11 ps            9.6 ps
Clock slew at TT           41 ps            40 ps
Power, workload at TT      not run          35.27 mW
Static IR drop, VDD / VSS  not run          0.456% / 0.449%
Coverage, lines/branches   not run          99.6% / 98.9%
========================== ================ ================

The power includes the SRAMs' estimated 15 mW of the specification's limits;
the SRAM views are abstract, so power and IR drop are estimates. The worst
IR drop sits at the clock pins of the age SRAMs (3.19 mV against the bank's
0.5% share of 3.5 mV). The two uncovered lines are one branch of the limit
compare in ``ptm_bank_compare`` and one arm of the age write in
``ptm_bank_write``.

Once the bench's cases for the surviving mutants were in (28 of 30 caught,
19 of 20 in control logic) and the pending row was removed, the whole
command ran again from a clean checkout of commit ``2349849`` (the same RTL
and layout)::

    SIGNOFF PASS ptm_bank: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

The lock check was not applicable there only because the clean checkout had
no copy of the locked limits beside it; in the project's own tree it
passes.


Rebuilt for the top
-------------------

The top's sign-off reads the bank's whole run from the default folder, so
the bank was built again in the project's tree from the same files. Its
netlist, DEF, abstract and timing views came out byte for byte as in the
clean checkout. ``make bank-signoff`` then gave::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

with the lock check passing and the figures of ``signoff.csv`` compared
and unchanged (record, 21 of 21).

Walker's RTL
------------

The bank was rebuilt from the RTL frozen at ``f1145c5`` in its frozen
outline (146.61 by 121.50 um), first with the faster-hold clock tree
(SIGNOFF PASS, setup +97.9 ps SS, hold +13.3 ps FF, record at ``87ccb47``)
and, after that tree was taken back, with the tree as before (commit
``a617eb1``): SIGNOFF PASS, 28 passed, setup +71.5 ps at SS, hold +11.5 ps
at FF, 35.37 mW, die 17,813 um2, mutants and coverage passed, figures
recorded at ``7d36e9e``. The walker's new cells and the frozen outline put
the floorplan at 53.2%; the scan enable tree now reads 165.7 ps of slew on
placement's estimate and passes the electrical check.
