Bench: the surviving mutants of the top
=======================================

The mutants check of the top's sign-off passed its bars but left four
mutants alive, all inside bank instances: a line count that loses its reset
in ``u_bank1``, an inverted write clock on ``u_bank1``'s upper age SRAM, a
reset synchronizer whose first stage is never reset in ``u_bank0``, and an
age write enable stuck at 1 for lookups in ``u_bank2``. The RTL stays as it
is. We wrote bench tests from the interface specification for the two that
change what the ports show, and found the other two invisible at the ports.

How each was tried
------------------

Each change was applied by hand to a scratch copy of the RTL outside the
repository, in a copy of ``ptm_bank`` that only the named instance uses.
The bench runs went through the simulator with the options of ``make
bench`` on two threads. The changed runs were also built with Verilator
(``--binary --timing``), once on the unchanged RTL and once on each caught
copy with the RTL's own assertions left out (``SYNTHESIS`` defined),
because the mutants check simulates the RTL without them. The mutants check
itself was not run again.

The line count change was tried for each of the 32 tags alone and for all
at once, since the check may have drawn only one tag's term.

Line counts across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification gives 0 as every line counter's value after
reset (Partition tags). The reset run read the counts of tags 0 to 6 after
each reset, and those of the walk's tags only after a retire had cleared
them, so a count that kept its value through reset went unseen for 28 of
the 32 tags. The run now gives every tag one line in every bank, pulses
``rst_n``, and reads both counts of every tag in every bank.

Reset with the scan clock stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core leaves reset two core clock edges after ``rst_n`` rises, the clock
need not run during reset, and everything in flight is dropped (interface
specification, Reset). A bank synchronizer that lets go one edge early is
seen only when no clock edge falls inside the reset. Its bank then runs from
the second edge after the restart. The head and the lane registers take
their reset from a register one edge behind, so at the first edge they make
one more step with what they held at the stop, and the early bank takes in
the result. The
bypass run now stops ``scan_clk`` just after a credit has gone in on every
lane, pulls ``rst_n`` low and high, restarts the clock and audits the block
as after power-on. With the change, bank 0 takes in the stale credit and
sends a 17th word with its credits held back. The step first checks that every
lane has a credit to return before the stop. That check was seen to fail on
a scratch copy of the bench that held back no credits.

The reset run's lock-loss step had caught this copy in the simulator
before the count test was added, and stopped catching it once the traffic
ahead of it changed. In Verilator it did not catch it at all. We did not
trace why. The PLL model puts its first edge after lock at the lock's rise
or up to 10 ps after it, so the reset release and that edge can fall in one
time step, which the two simulators may order differently. The new step
does not depend on the PLL.

Results
-------

============================ ===================== ==================================================== =========
Change (instance)            Caught by             Failing run on the mutated copy                      Unchanged
============================ ===================== ==================================================== =========
line count keeps its value   reset, "rst_n low     ``BENCH FAIL egress cycle 3024`` (tag 17 alone: tag  BENCH
through reset (u_bank1)      with lines of every   17 bank 1 count read 0x00000001, expected 0); every  PASS
                             tag in every bank"    single tag and all tags at once fail, in Verilator
                                                   too
synchronizer's first stage   bypass, "test mode:   ``BENCH FAIL cycle 4491`` (lane 0 carries a word     BENCH
never reset (u_bank0)        rst_n low and high    without a credit), with and without the RTL's        PASS
                             while scan_clk is     assertions; Verilator ``BENCH FAIL cycle 4490``
                             stopped"
age SRAM write clock         not caught            every run passes                                     BENCH
inverted (u_bank1, sets                                                                                 PASS
128 to 255)
age write enable stuck at 1  not caught            every run passes                                     BENCH
for lookups (u_bank2)                                                                                   PASS
============================ ===================== ==================================================== =========

Last lines of the failing logs on the mutated copies, with file paths given
from the repository's root::

    line count, tag 17, simulator (reset):
      BENCH FAIL egress cycle 3024: packet accepted at cycle 2970
        expected opcode 0x14 src 0x11d status 0 tag 17 bank 1 zero 0 value 0x00000000
        seen     opcode 0x14 src 0x11d status 0 tag 17 bank 1 zero 0 value 0x00000001
      FATAL: tb/ptm_ref_pkg.sv:7: BENCH FAIL
             Time: 3557060  Scope: ptm_ref_pkg::bench_fail
    line count, all tags, simulator (reset): tag 0 bank 1 count 0x00000017, expected 0
    synchronizer, simulator (bypass):
      BENCH FAIL cycle 4491: lane 0 carries a word without a credit: kind 0 alloc 1 hit 0 dirty 0 way 0 set 146 ptag 0 vtag 0x000000 src 0x7bf
      FATAL: tb/ptm_ref_pkg.sv:7: BENCH FAIL
             Time: 44942101  Scope: ptm_ref_pkg::bench_fail
    synchronizer, Verilator without assertions (bypass):
      BENCH FAIL cycle 4490: lane 0 carries a word without a credit: ...
      [44932000] %Fatal: ptm_ref_pkg.sv:7: Assertion failed in ptm_ref_pkg.bench_fail: BENCH FAIL

On the unchanged RTL all twelve runs end on ``BENCH PASS`` in the
simulator (``make bench``, exit 0) and in Verilator.

What is not caught
------------------

The age SRAM write clock. Inverted, the write lands on the falling edge
half a cycle before the rising edge that would have written it, with the
same address and data, since these come from registers. The only read that
can tell is one of the same entry at that rising edge, which then returns
the new entry instead of the old. The SRAM is written only by lookups that
hit or fill and by the tag clear, during which nothing reads. For such a
read the age history (specification, Forwarding) holds the ages written at
that edge, and edge 6 takes them over the SRAM data when the set matches.
A write at a falling edge with no rising edge after it (the clock stopped
for a reset) is erased by the tag clear, which rewrites every age entry. No
port can see the change.

The age write enable. Stuck at 1, it also writes the ages of a lookup that
neither hits nor allocates. Those ages are the set's newest ages, taken
through the same forwarding that feeds the ops behind it, and such a lookup
changes none of them, so the write puts back the entry that is already
there. Ages cannot read with bad parity, since the tag clear writes every
entry with good parity. No port can see this change either.

Both copies pass all twelve runs and 20 further random seeds (4 to 23). The
limit run alone has 185 lookups in bank 2 that miss without a fill. With
``+trace``, the runs limit, hazards and random with seeds 1 and 5 print the
same accepted flits, lane words and responses, cycle for cycle, on both
copies as on the unchanged RTL.

Bench fix
---------

The simulator warned on ``foreach`` over a selected queue and printed its
warning summary after ``BENCH PASS``, so every ``make bench`` target failed
on a passing run. The five loops are now plain index loops.

Run time
--------

Verilator build of the bench as above, runs one after another on a shared
machine (sum of the runs' wall times, and the simulated time at
``$finish``):

=========== ================ ================ ============== ==============
Run         Before, s        After, s         Before, us     After, us
=========== ================ ================ ============== ==============
reset       1.00             1.14             20             23
bypass      0.14             0.21             28             46
all twelve  19.18            19.61            396            417
=========== ================ ================ ============== ==============

The runs stay well inside the 40 s that sign-off allows for all runs
together. In the simulator the twelve ``make bench`` targets took 9.1 s
before and 8.8 s after, within their run-to-run spread.
