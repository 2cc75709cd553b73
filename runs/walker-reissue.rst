Walker: back-to-back re-issues under a saturated bank
=====================================================

The specification bounds a retire's walk at 2,200 cycles under any full
load, writeback slots and cycles without lane credit left out, and a bank
saturated with allocating misses is a full load. Bench run retire, extended
to that load (bank 0 offered allocating misses on both links every cycle,
the retired tag holding D dirty lines in every set of bank 0, in ways that
the load's mask leaves out), measured on the RTL frozen at ``35d9f60``::

    retire_walk_saturated_dirty2_cycles   2570   (3082 in all)
    retire_walk_saturated_dirty3_cycles   3594   (4618 in all)
    retire_walk_saturated_dirty4_cycles   4618   (6154 in all)
    retire_walk_saturated_dirty16_cycles  16842  (24490 in all)

Cause
-----

The walker kept one op in flight. A set with several dirty lines of the
retired tag was read once for each of them, and each re-issue waited for
the previous op's decision at edge 7. While it waited, the head issued
lookups, and under a stream of allocating misses each of them took two
cycles that the figure keeps: about four cycles for every dirty line after
the first in a set.

Fix
---

The set op now registers the further dirty ways of retiring tags as claims,
and the walker issues one re-issue for each claimed way, back to back and
ahead of the head, without waiting for a decision. Each re-issue names its
way and sees the ops ahead of it through forwarding, the pointer moves at
the last re-issue's issue, a started bit per tag keeps a tag from ending on
a stale start, and the retiring and started bits clear with the completion
(specification, "Retire and the walker" and "Walk time"). The rule was
worked through by a review of the changed section before the RTL (design
review, "Walker issue rule review", T1 to T7), the pipeline and message
models were given it (``make model``, 13 changed rules caught), and the
bench gained the review's cases.

Results
-------

Bench run retire on the new RTL (sign-off bench check of both levels,
commit ``2240f5e`` and later; the figure names are the bench's):

========================== ================== ================
Case                       Frozen RTL         New RTL
========================== ================== ================
uniform full load          941                898
saturated, 1 dirty a set   2,056              2,057
saturated, 2               2,570              2,061
saturated, 3               3,594              2,060
saturated, 4               4,618              2,059
saturated, 8               8,714              2,061
saturated, 16              16,842             2,059
``retire_walk_cycles``     4,618              2,061
========================== ================== ================

The frozen RTL's column is from the same bench with the frozen walker. With
16 dirty lines a set the load can use only way 15, so its misses evict the
retired tag's line there. The totals with nothing left out follow 8 + 2(D -
1) cycles a set on average (3,084 for three lines a set against about 3,072
in the specification).

The walk figure stays within the bound with 139 cycles to spare. The new
walker cost about 200 cells in the bank (17,513 to 17,720 synthesized) and
its placed setup slack rose (+45.3 to +68.7 ps, ideal clocks), since the
completion test moved one edge after the pointer's move, off the set op's
edge-7 path. The bank's whole sign-off of this RTL passes (record
"bank sign-off, walker RTL" in the runs table).

Not checked
-----------

The bench sees only lane words, so it leaves out two cycles for each walker
writeback that follows another of its set within 8 cycles, and it counts a
re-issue that found its way taken; its figure can only be larger than the
specified one. The completion edge is checked exactly only for a walk that
ends on set 255 after a reset (bench case ``completion_edge``).
