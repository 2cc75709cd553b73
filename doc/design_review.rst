Coney-PTM design review
=======================

The plan was reviewed before any design work, with only the requirements and
the plan to go on. Each finding below is a fault shown on a concrete case.
The plan was fixed as each entry says, and no requirement was eased. The
last column names the model, bench run or flow check that covers the fix.
Their results stand with the runs and in the README, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two misses to line X in set 9 of one bank, one cycle apart. The second
       compares its tags before the first's fill is in any register, so both
       allocate and the tag's count rises by two for one line. A write hit one
       cycle behind a fill to the same SRAM word, or an age reset three cycles
       earlier, is lost the same way.
     - Serious
     - The op two ahead gives its whole set at edge 6, and the op one ahead
       is patched in at edge 7 before the victim choice. A one-entry age
       history covers the op three ahead. A tag write blocks issue at its own
       edge, so no older tag write can be missed, and the age SRAM misses
       only a write at the edge of the read. Tag writes rebuild whole words
       from the forwarded copy.
     - Pipeline model. Bench run hazards.
   * - R2
     - Tag 5 retires while way 2 of set 9 holds its dirty line X. With
       writebacks queued for free lane slots, a later fill of way 2 leaves
       first and the data arrays refill the way before reading X out. With
       four dirty ways per set the walk also took about 4,100 cycles.
     - Serious
     - Each dirty line is invalidated by a separate walk op whose lane word is
       its writeback, and lane words stay in pipeline order. Writeback slots go
       ahead of lookups and wait only for credit. The walk figure leaves out
       only writeback slots and cycles without lane credit, and the total is
       reported beside it.
     - Pipeline model. Bench run retire (lane order against the reference
       model). Both walk figures in bench run workload.
   * - R3
     - Retires of tags 3 and 9 arrive 100 cycles apart under full load. One
       walker per bank either holds every bank queue for about 1,950 cycles or
       finishes tag 9 about 4,100 cycles after its retire.
     - Serious
     - The walker keeps a retiring bit and a start set per tag. A new retire
       joins the running walk and completes when the walk comes back to its
       start set.
     - Message model. Bench run retire (two overlapping retires, both within
       the bound).
   * - R4
     - A tag given a limit of 2,048 lines, one sixteenth of the slice, could
       reach 2,048 in every bank (16,384 in all), because the head read the
       limit and the banks counted.
     - Serious
     - The limit counts lines per bank (13 bits) and the bank compares it with
       its own count. ``COUNT_READ`` names one bank.
     - Bench run limit.
   * - R5
     - ``rst_n`` falls just after an edge. ``in0_ready`` stays high until the
       next edge, the mesh hands over a flit there, and the reset drops it.
       Before lock there may be no clock edge at all, so ready and valid are
       unknown.
     - Serious
     - Every handshake output is gated after its register by the
       asynchronously asserted reset. Loss of lock asserts the core reset at
       once, and the banks take the lock-qualified reset.
     - Bench run reset (each link and lane in mid-traffic, an access in the
       first cycle after reset, lock low at start and lost in traffic). The
       four-state reset simulation.
   * - R6
     - From ``u_pll/clk_out`` to ``u_bank6``'s clock pin is about 620 um.
       Library figures at SS gave about 360 ps for the top tree (330 planned)
       and 270 ps in a bank with small gates at the leaves (220 planned),
       630 ps against the 595 ps limit.
     - Serious
     - 350 ps at the top on a double-width M7 trunk with large repeaters,
       200 ps in the bank with the SRAM clock pins on the first branch and
       gates sized for their loads. A trial tree at SS confirms the split
       before the floorplan is frozen.
     - Insertion delay check on the trial tree and on each routed layout.
   * - R7
     - A 30 um spine broke the 12 um channel limit. A 12 um spine has about
       770 vertical tracks on M3, M5 and M7, while the lanes and the request
       buses need about 700 before pin access and power.
     - Serious
     - The spine is 12 um. Lanes and request buses run on M7 over the bank
       columns, which stop at M6, with repeaters in the spine and in 8 um
       channels between bank rows. The head logic stays in the north strip
       and the lane output registers in a south strip.
     - Floorplan check in CI (every gap between macros at most 12 um). Global
       route without overflow.
   * - R8
     - A map write could give tag 0 to a tenant, whose ways and limit would
       then take in every unmapped request. With ``NUM_TAGS`` at 16, a map
       write naming tag 20 indexed past the tables.
     - Moderate
     - Tag 0 is reserved for map misses. A map write naming tag 0 or a tag at
       or above ``NUM_TAGS`` is refused with ``BAD_TAG``.
     - Bench run config, at the built value of ``NUM_TAGS``.
   * - R9
     - Allocating misses from both links, alternating between two banks, need
       two SRAM slots each, so each bank serves 0.5 per cycle and ingress
       falls to 1.0.
     - Moderate
     - None to the hardware, because the tag SRAMs are single port. The
       specification states the bank's rate in slots and the ingress rate
       for an even spread over the banks.
     - ``bank_miss_lookups_per_cycle`` in bench run workload.
   * - R10
     - Bank flops are clocked about 200 ps after the bank's clock pin at SS
       and 110 ps at FF. A head register balanced to the pin would need about
       90 ps of hold cells on each of about 440 bus inputs.
     - Moderate
     - Top registers that exchange data with a bank are balanced to the
       bank's internal sinks, using the insertion that the bank's timing view
       gives its clock pin.
     - Flat timing across both levels, hold at FF, with the number of hold
       buffers on boundary nets recorded.
   * - R11
     - The latency table counted edges 1 to 10 as 10 cycles. They are 9.
     - Moderate
     - The text was corrected.
     - ``ingress_to_lane_cycles`` in bench run workload.

Second review
-------------

A second review worked five further cases through the fixed plan. All five
held, and the specification was changed as each entry says.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The planned walker read a set once and then wrote it several times. A
       lookup that filled another way of the same SRAM word between the
       walker's read and a later write was erased by the walker's stale copy
       of the 4-way word.
     - Serious
     - Every walk step is a full read-modify-write through the pipeline, with
       forwarding, and invalidates at most one dirty line.
     - Pipeline model. Bench run retire.
   * - S2
     - A retire could report completion while its tag still had lines. A
       retire of tag 5 that joined while the walker was in the middle of set
       40 counted set 40 as examined, and a ``MASK_WRITE`` during the retire
       let lookups fill sets that the walker had already passed.
     - Serious
     - A joining retire records its start set one edge after the join, once
       every walk step issued before it has passed, so every set is examined
       by a step that sees the new tag. ``MASK_WRITE`` and ``MAP_WRITE``
       naming a retiring tag are refused with ``BUSY``. The bench found the
       first RTL recording the start at the join and skipping a set; that
       was fixed.
     - Both models. Bench run retire (line counts read 0 in every bank after
       each response, and every line the retired tags held must miss, for
       retires that start idle and that join a running walk).
   * - S3
     - A loss of PLL lock reset the lane credit counters to full, but the
       data arrays were not told. They kept the words already in their
       buffers and later returned credits for them, so the block could send
       more words than the buffers hold.
     - Serious
     - The ``lane_reset`` output, asserted asynchronously with the core
       reset, and an initial count of 16 credits per lane.
     - Bench run reset.
   * - S4
     - In test mode the PLL need not lock, and an unlocked PLL held the core
       in reset during scan capture.
     - Serious
     - The reset synchronizers take ``rst_n & (lock | test_mode)``.
     - Bench run bypass.
   * - S5
     - The outcome of a tag parity error was undefined, so neither the
       reference model nor the data arrays could tell what a lookup that met
       a bad way would return.
     - Moderate
     - A way with bad parity is excluded from hits, victims and writebacks
       and keeps its stored bits. Each bank keeps an error log, read by
       ``ERROR_READ``, and ``ERROR_INJECT`` corrupts one fill for test. A log
       was chosen over a fourth lane word kind so that the lookup's lane word
       is still delivered.
     - Bench run parity.

Walker issue rule review
------------------------

The walker's issue rule (one set op per set, claims of the further dirty
ways and back-to-back re-issues that name their way) was reviewed before its
RTL, with the cases worked edge by edge through "Retire and the walker" and
"Walk time". Edge numbers in the cases count issue edges from the set op of
the set named. The specification is to be changed as each entry says before
the walker's RTL is written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Tag 3 retires alone with start 41. Set 40, its last set, holds dirty
       lines of tag 3 in ways 2, 5 and 9. The set op issues at 0, and at 2
       it invalidates way 2 and claims ways 5 and 9. Allocating misses
       issue at 1 and 2, and edges 3 to 5 are tag-write slots. The re-issues issue at 6 and
       7, and at 7 the pointer moves into 41, so tag 3 is done. The
       specification no longer says when the bank's retiring bit clears. If
       it clears when the tag is done, as in the previous rule, the re-issue
       of way 9 tests the bit at 8, finds tag 3 not retiring and writes
       nothing. The completion leaves at 10 and the count is cleared at 11
       while way 9 still holds a dirty line of tag 3. A later eviction of
       that line takes the count from 0 to 8,191.
     - Serious
     - The bank clears T's retiring bit with the completion, at the edge 8
       of the last op of the set before the start, so every op issued up to
       the pointer move still sees T as retiring. A set op that issues in
       between also sees T, finds no line of it and records no start (see
       T2).
     - Pipeline model (last set of a walk with three dirty lines of the
       tag). Bench run retire: the set before the start holds three dirty
       lines of the retired tag.
   * - T2
     - Per tag the bank keeps only a retiring bit and a start set, and the
       start is now recorded by the first set op that tests the bit, which
       can be many cycles after the join. Tag 5 last retired with start 41.
       Tag 3 walks set 40 as in T1, and tag 5's retire leaves the bank queue
       at 4. At 7 the pointer moves into 41, and the done test (retiring,
       start equal to the new pointer) matches tag 5 on its old start. Tag 5
       completes with all its lines left, before the set op of set 41
       (issue 12, test 13) has seen it. After reset every start is 0, so a
       first retire that joins during the re-issues of set 255 fails the
       same way. A set op that claims nothing leaves a window of one edge
       between its test and the pointer move.
     - Serious
     - A started bit per tag. The first set op whose edge-6 test finds the
       retiring bit set and the started bit clear records its set as the
       start and sets the started bit. Only a started tag can be done, and
       its started and retiring bits clear together at the completion. The
       bank's state per tag in "Size and ``NUM_TAGS``" becomes 56 bits.
     - Pipeline model (join during a re-issue burst with an old start).
       Bench run retire: a tag retired a second time that joins during the
       re-issues of the set before its old start, and a first retire after
       reset that joins during the re-issues of set 255.
   * - T3
     - "Model checking" still describes the previous walker. It says that the
       RTL records a joining start one edge after the join and that neither
       model finds an error in the design as specified. The pipeline model
       has two ways a set, so a set op claims at most one way and two
       re-issues never follow one another. The message model starts a join
       at the walker's current set. There, tag 5 joining during the
       re-issues of set 40 is done after set 39, but under the new rule
       those re-issues do not look for tag 5 and set 40 keeps its lines.
       The committed models check none of the changed rules, T1 and T2
       included.
     - Serious
     - Both models take the new rule before the walker's RTL: the claim
       mask, re-issues that name their way, the pointer move at the last
       re-issue's issue, the start at the first set op's test with the
       started bit, and the bit clear at the completion. The pipeline model
       needs at least three ways in one SRAM word, so that a set op sees
       three dirty lines, claims two and a lookup in flight fills the way it
       invalidated before the two re-issues.
       New mutants: the pointer moves at the set op's decision, the bit
       clears at the pointer move, the done test ignores the started bit,
       and a re-issue takes the lowest dirty way instead of its own. The
       section is rewritten from those runs.
     - ``make model`` with the new mutants.
   * - T4
     - "Walk time" gives the order within a set as the set op, two lookups
       in flight, the re-issues and the third lookup, and says a set takes
       8 + 2(D - 1) cycles. Under allocating misses this holds for D = 3
       only. With D = 2 the set ops issue at 0, 8, 19 and 30. The second one
       finds edges 9 and 10 blocked by the tag writes of the first set's
       last ops, so it has no lookup in flight and its order is set op,
       re-issue, three lookups. Sets take 8, 11 and 11 cycles, repeating.
       With D = 1 they take 7, 7 and 10, with D = 4 13, 13 and 16, and with
       D = 16 37, 37 and 40. Only the averages equal 8 + 2(D - 1).
     - Minor
     - State the cost as the average over a lap. Every op takes its issue
       cycle and, with a tag write, one blocked cycle, no cycle is idle, and
       a set has one set op, exactly three lookups and D - 1 re-issues. A set
       op has zero to two lookups in flight, and "Retire and the walker"
       should speak of the lookups, at most two, issued between a set op and
       its decision.
     - ``retire_walk_total_cycles`` in bench run workload for D = 1, 2, 3, 4
       and 16, against 256 (8 + 2(D - 1)) within one set.
   * - T5
     - The bench leaves out two cycles for each walker writeback after the
       first of its set, and the specification says its figure can only be
       larger than the specified one. A set is walked twice in one walk when
       a retire joins during its visit. Tag 3 has dirty lines in ways 2 and
       5 of set 40. Tag 5's retire is accepted two cycles before the set op
       of set 40 issues and joins just after that set op's test, so both
       writebacks of tag 3 in set 40 fall in tag 5's walk. Tag 5's only
       dirty line is way 12 of set 40, and the lap has no other walker
       writeback. At the end of the lap the set op of set 40 writes back way
       12, the bench takes it for a third writeback of the set and leaves
       out two cycles that the specified figure keeps. The interface, which
       the bench is written from, uses "writeback slots" without saying
       what they are.
     - Minor
     - The interface's walk bound gives the bench's rule. A walker writeback
       that leaves at most 8 cycles after the previous walker writeback of
       its set, cycles without lane credit not counted, is a re-issue's, and
       two cycles are left out for each. The widest gap within a visit is 8
       cycles (two re-issues that find their way taken) and a lap takes at
       least 765.
     - Bench run retire: a retire that joins during the re-issues of the
       one set that holds its dirty line.
   * - T6
     - Set 7 holds a way with bad parity (way 9) and dirty lines of retiring
       tag 3 in ways 2, 5 and 6. The set op and two re-issues read the set. A
       re-issue looks only at its own way, and the specification does not
       say whether it counts a bad way elsewhere in the set, so the error
       count after the walk is 1 or 3. The interface counts "walker steps"
       without saying what one is.
     - Minor
     - A re-issue checks the parity of its own way only and does not write
       the error log, since its set op has counted the set. The interface
       says that the walker counts once for each set that it visits.
     - Bench run parity: a bad way in a set with three dirty lines of a
       retired tag.
   * - T7
     - The 2,080-cycle estimate starts the retire in the bank queue. Before
       that it waits in the mapped stage until all eight banks have a free
       queue entry. Under full load, with a walk running and 16 dirty lines a
       set, one bank can be between its set op's second lookup (issue 2) and
       its third (issue 36), so its queue frees nothing for about 33 cycles.
       Those are writeback slots of that bank, and the specification does
       not say whether they are left out of the other banks' figures. In its
       own queue the retire also waits for the running walk's set ops, up to
       two of them and 4 cycles on top of the 14. If the other bank's cycles
       count, the estimate becomes about 2,117 cycles, and the statement
       that no dirty line uses the margin does not hold.
     - Minor
     - Add both waits to the estimate and state the margin as about 83
       cycles. The interface says that the cycles left out are those of the
       bank's own lane, or else that a retire waiting at the head leaves
       out the writeback slots of every bank.
     - Bench run workload: a retire accepted while another bank's walk is in
       a burst of 15 re-issues.

The cases that held were back-to-back re-issues to one set with a fill of
another way of the same SRAM word by a lookup in flight, a lookup in flight
that evicts a claimed line, joins just before, during and after the pointer
move and around the next set op's test (given the started bit of T2), lane
credits running out in a burst (only count reads, error reads and injects
issue) and a reset in a walk. The walk figure came to 8 cycles a set for
D = 1 to 16, with no idle cycle and exactly three lookups a set, so the
2,056 and 2,080 cycles stand apart from T7, and the last writeback reaches the
lane port at least two edges before the ``RETIRE`` response can leave, with
the count cleared before any later ``COUNT_READ``. In none of the cases did
a line have two owners, a refill overtake its way's writeback, the bank
deadlock or the walker lose its set op in every four head issues.
