Release 1.4
===========

Release 1.4 mends two faults of the RTL and one wrong comment in the top's
constraints, and lays both levels out again. The bank's RTL now holds ECO
1's clear of the error log as a source, so the bank is built from the RTL
and ECO 1's database stage leaves the build (it runs at ``753277f``).

The faults
----------

A retire completion starved by reads. A bank sent its completion word
only in a cycle with no count or error read result and a spare response
credit, while the issue stage let a read take a credit whenever one was
free. With a read arriving every cycle, both credits stayed taken. At the
chip's ports a ``RETIRE`` beside a ``COUNT_READ`` in every cycle was
answered 3,040 cycles after it was accepted, about 40 cycles after the
reads stopped, and beside a stream of ``ERROR_READ``\ s not at all while the
stream lasted. A read now issues only while it leaves a credit for a
pending completion (``free = credits > |pending``), so at most the reads
already issued go ahead of the completion. We read the other arbiters for
a requester that goes out only in a cycle nobody else wants. At a bank's
issue stage a walker set op goes first after three head issues, and at the
head a retire completion goes ahead of the count and error words, which
take turns over the banks. Neither waits on a stream of other requests.

Refusals decided when the packet left the head. ``MASK_WRITE`` and
``RETIRE`` were checked against the live retiring vector in the mapped
stage, and ``MAP_WRITE`` in the ingress stage, in every cycle the packet
waited there. A ``MASK_WRITE`` of a retiring tag that waited for response
space until the walk ended was answered ``OK`` and its mask written. The
skid, the ingress register and the mapped stage now each hold a seen bit,
set while the retiring bit of the flit's tag is set and handed on with the
flit, and the refusal uses it. The retiring bit still clears when the last
bank reports, so no completion waits for the head to move.

The reference clock note. Both top SDCs said that no path joins
``ref_clk`` to ``clk_core``. The PLL's views give ``lock`` a rising-edge arc
from ``ref_clk``, and the functional SDC bounds that path into the reset
synchronizers (a maximum delay of one period, no hold). The comments now
say so, and the shift SDC says that ``test_mode`` masks the lock there.

Bench cases
-----------

The bench in ``tb/`` stays locked. ``bench/2-retire-and-refusal.patch``
adds two cases to run retire (a ``RETIRE`` beside a ``COUNT_READ`` in every
cycle, and beside an ``ERROR_READ`` in every cycle, each bound to 2,200
cycles) and ten to run config (``MASK_WRITE``, ``RETIRE`` and ``MAP_WRITE``
of a retiring tag held in the mapped stage, the ingress register or the
skid of each link while the response space is full, and a group of late
refusals). The reference model requires ``BUSY`` for such a packet
accepted within 256 cycles of the ``RETIRE``, and takes either answer later.

On release 1.3's RTL (commit ``504081c``, ECO 1 folded in, neither mend),
with the same patched bench, ``make bench-retire bench-config``::

    BENCH FAIL cycle 153028: case retire_beside_count_reads: retire of tag 5 accepted at cycle 150827
      not answered after 2201 cycles (bound 2200, 0 left out); 548 count reads answered in 38.8 cycles
      on average, 40 at most
    BENCH FAIL egress cycle 23267: packet accepted at cycle 22266
      expected opcode 0x11 src 0x5b4 status 2 tag 7 bank 0 zero 0 value 0x00000000
      seen     opcode 0x11 src 0x5b4 status 0 tag 7 bank 0 zero 0 value 0x00000000

Each run stops at its first failure. Run one case at a time on that RTL,
eleven of the twelve cases failed; the twelfth, a ``MAP_WRITE`` held in the
mapped stage, was already decided in the ingress stage before it waited.
On release 1.4's RTL all twelve runs pass. From the sign-off run of
``coney_ptm`` (``build/signoff/coney_ptm/bench``)::

    case retire_beside_count_reads: retire answered 836 cycles after its acceptance;
      218 count reads answered in 38.6 cycles on average, 44 at most
    case retire_beside_error_reads: retire answered 836 cycles after its acceptance;
      223 error reads answered in 48.8 cycles on average, 56 at most

Beside the pending completion a count read now waits up to 44 cycles,
against 40 on release 1.3's RTL, where the completion never went. The
throughput (2.000 lookups a cycle at ingress, 1.000 a bank), the 9-cycle
latency and the retire walk (2,061 cycles under full load, 900 uniform)
are those of release 1.3. ``make bench`` of the ten other runs on both
RTLs, with the same patched bench, printed the same count and error read
answer times, line for line.

Faults planted by the sign-off command's faults check, each caught by the
bench: at the bank ``retire_completion_starved`` (by run retire) and seven
in the error log's clear; at the top three refusal faults, one for each
stage that holds a seen bit.

Layout
------

The bank was laid out from its RTL with release 1.3's flow (17,705 cells
after synthesis, 19,810 after layout). Its registers stand 2 to 3 ps later
than the released bank's, and the top's clock step, laid out around it,
left the banks' registers 16.0 ps after the top registers' mean at FF,
against 15 ps allowed. The head group stood 6.8 ps before the banks at SS
and 22.7 ps at FF. A ``BUFx4`` chain stage (21 ps at SS) would have passed
at SS, and the flavour trim adds more delay at SS than at FF. We let the
clock step try each SLVT size from ``BUFx4`` to ``BUFx16f`` for every stage
and keep the one that brings the group nearest the banks at both corners:
a ``BUFx6f`` stage (13.5 ps at SS, 8.5 at FF) brought the balance to -6.0
ps at SS and +13.0 ps at FF.

Dropped on their roots for the detailed placer, three of the new stages
moved their roots and left 91 routing violations on the roots' nets. The
stages now go on the free site nearest the root, and the trials run outside
the incremental routing session; placed that way they moved nothing and
routed clean.

The final functional pass then sized up and swapped to LVT the cells on
the link inputs until shift hold at FF fell to -4.2 ps (``eg_ready`` into
the egress read pointer). The shift pass now lists the cells of every shift
path under 20 ps of hold at FF, scan-input paths aside (2,465 cells), and
the final pass leaves them untouched. It still reached its 60 ps setup
margin (60.7 ps at SS), and the final shift session read +10.1 ps of hold.

Sign-off
--------

``signoff run`` with ``--record`` on the layouts of commit ``6d23556``
(figures in ``runs/signoff.csv``)::

    SIGNOFF PASS ptm_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS coney_ptm: 31 passed; not applicable: frozen, antenna, rebuilt

=========================== ============= ============= ============= =============
Figure                      bank 1.3      bank 1.4      top 1.3       top 1.4
=========================== ============= ============= ============= =============
setup, func, SS             +83.7 ps      +81.9 ps      +59.6 ps      +44.1 ps
hold, func, FF              +10.7 ps      +10.8 ps      +8.2 ps       +8.2 ps
setup, shift, SS            n/a           +214.8 ps     +422.6 ps     +394.0 ps
hold, shift, FF             +10.7 ps      +10.8 ps      +8.2 ps       +7.4 ps
port skew                   9.1 ps        12.5 ps       18.5 ps       17.4 ps
static drop, worst rail     0.37%         0.37%         1.29%         1.29%
cell area                   n/a           3,362.0 um2   4,615.4 um2   4,677.8 um2
power                       36.25 mW      36.24 mW      301.64 mW     301.72 mW
cells after layout          19,734        19,810        29,920        30,427
=========================== ============= ============= ============= =============

The bank of release 1.3 is release 1.2's bank with ECO 1. The top's hold
buffers number 1,509 (release 1.3: 1,569). Top clock report on the final
layout:

=========================== ============= ============= ============= =============
Figure                      1.3 SS        1.3 FF        1.4 SS        1.4 FF
=========================== ============= ============= ============= =============
banks' registers            485.4         341.6         499.8         353.3
top registers' mean         491.6         328.1         505.8         340.4
banks less top mean         -6.2          +13.6         -6.0          +13.0
largest insertion           499.5         347.9         518.9         358.2
=========================== ============= ============= ============= =============

The trunk's read-back: 8 nets, 1,164.7 um of runs on M6 and M7 at the
rule's width, none tapered there, none below M6 beyond pin access.

The top's setup at SS fell from +59.6 to +44.1 ps. Sign-off's worst path
runs from ``logic_reset_n`` to ``u_lane_south3``'s credit register through
seven hold buffers of the shift pass, which the final pass leaves alone.
The flow's final pass read +60.7 ps on its own extraction, and the own
flat timing of the clean run +64.2 ps at the same register, so sign-off
reads this path 17 to 20 ps slower than either. We did not trace why.

The bank's share of the insertion, from its own check at the bank level
(``make check-clock-insertion OWN_LEVEL=bank``)::

    clock_insertion: 4417 sinks (4409 flops, 8 SRAM pins), insertion 140.7 to 182.7 ps, mean 166.1 ps
    clock_insertion: FAIL: 136 sinks over 180 ps, the latest at 182.7 ps

Release 1.3's bank read 170.8 ps. The latest register moves by up to 10 ps
between placement draws of the same netlist, and this draw lies 2.7 ps
over the share. The whole insertion, timed flat, stays within 595 ps (see
the clean run below).

Clean run
---------

``make signoff THREADS=8`` ran from a fresh clone of ``6d23556`` beside the
locked limits, with an empty build folder, and ended with exit status 0
after 69 minutes, with little else on the machine. Every figure of both
sign-off runs equals the record runs' (``runs/signoff.csv``, 35 of 35 in
the record check at each level)::

    SIGNOFF PASS ptm_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS coney_ptm: 31 passed; not applicable: frozen, antenna, rebuilt
    flat_timing: PASS: setup and hold slack not negative and all 41152 registers timed in 4 sessions of mode and corner
    clock_insertion: latest 516.3 ps against the limit of 595 ps, margin 78.7 ps
    slvt_share: PASS: the SLVT share is at most 25% in every count
    reset_check: PASS: 12 of 12 control outputs known after reset
    scan_check: PASS: 40 of 40 chains shift 200 or more bits intact
    pass reference func FF: ... -1.3 ps (limit 2.0)
    pass reference shift FF: ... -1.3 ps (limit 2.0)

The flat timing read +64.2 ps of setup at SS (``u_lane_south3``'s credit
register, as in sign-off) and +10.1 ps of hold at FF in the functional
mode, and +11.4 ps at FF at the banks' scan inputs. The SLVT share is 1.47%
over both levels (top 2.05%, bank 1.35%). The bench's runs took 53 s at
the bank and 57 s at the top in the sign-off command.

``make top-check-final`` on the same layout also passed::

    pass PLL keep-out: no cell within 10 um of u_pll
    pass clock buffer: one buffer on u_pll/clk_out, 12.029 um away (10 to 15 um)
    pass routing layers: settings signal_layers M1-M7, clock_layers M6-M7, routed up to M7, limit M1-M7
    pass scan chains: 8 chains, 5878 of 5878 scan flops, lengths 487 to 817
    check_floorplan: PASS

In the same clone ``make handoff THREADS=4`` then wrote release 1.4's
hand-off views, read each back, and ended with exit status 0 after 33
minutes. The GDS files keep every shape inside their die::

    gds: build/handoff/coney_ptm/coney_ptm.gds: top cell coney_ptm, 332 cells, outline (0,0;305.262,583.2) um, all shapes (0,0;305.262,583.2) um (0 nm past the die at most)
    gds: build/handoff/ptm_bank/ptm_bank.gds: top cell ptm_bank, 156 cells, outline (0,0;146.61,121.5) um, all shapes (0,0;146.61,121.5) um (0 nm past the die at most)
    flat_timing: PASS: setup and hold slack not negative and all 41152 registers timed in 6 sessions of mode and corner
    flat_timing: PASS: setup and hold slack not negative and all 4409 registers timed in 6 sessions of mode and corner

The hand-off flat timing of the block read +63.4 ps of setup at SS and
+10.1 ps of hold at FF, and the bank alone +78.4 and +11.4 ps. The
functional hand-off SDC carries the new comment beside the clocks, and
the reset paths from ``u_pll/ref_clk`` stay bounded under "Reset and PLL".
``make test-handoff-checks`` ended ``test: PASS``, all 31 cases as
expected.

What was not checked
--------------------

* The cause of the 17 to 20 ps between sign-off's setup on the top's
  worst path and the flow's and the own flat timing's.
* No new draw of the bank was tried to bring its latest register under the
  180 ps share.
* The random runs' reference model takes either answer for a packet of a
  retiring tag accepted later than 256 cycles after its ``RETIRE``, so only
  the new cases check refusals after a long wait.
