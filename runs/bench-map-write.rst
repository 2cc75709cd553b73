Bench: a map write with a lookup on link 1 behind it
====================================================

A one-line fault of the VMID map passed every test that CI runs at commit
``66eb83b``. In ``rtl/ptm_head_map.sv`` a lookup loaded into the ingress
register at the edge where the pair ahead writes a map entry takes its
match against that entry from the writer, one line for each link::

    stage_match[0][index] = stage_writer_q[0][writer];
    stage_match[1][index] = stage_writer_q[1][writer];

With the second line deleted, a lookup on link 1 in the cycle after a
``MAP_WRITE`` keeps its match against the entry's old contents, so it gets
the tag of the old mapping (tag 0 for an unused entry) or, behind a write
that clears the entry, the tag that the entry held. The interface
specification ("Order and collisions") says that a lookup after a
``MAP_WRITE`` uses the new map entry, so this shows at the ports in the
ptag of the lookup's lane word.

Why no case showed it
---------------------

The config run's case "a map write and a lookup on the other link at one
edge" puts its third lookup behind the pair with ``send_any``, which picks
link 0 when both queues are equal, as they are there. So link 0's line had
a case and link 1's had none. Since the fault passed all twelve runs, no
other case puts such a lookup where its tag shows; the random runs were
not traced further.

The new case
------------

``bench/3-map-write-then-link1.patch`` adds eight cases to run config,
after that case (the bench in ``tb/`` stays locked). Each offers a pair
with a ``MAP_WRITE`` on link 0 or link 1 and a lookup of tag 13 on the
other link, then in the next cycle a lookup on link 1 of the written VMID
and security state, with link 0 idle or carrying a lookup of the same VMID.
The write either makes an unused entry (24 to 31) valid for a new tag (17
to 24) or clears an entry mapped in an earlier packet. The bench fails the
run, with a message that starts with ``bench:``, unless the pair is taken
at one edge and the lookup at the next. The reference model gives each
lookup the tag of the map as it stands after every packet ahead of it, and
checks the ptag of its lane word.

Runs
----

In a clone holding the files of commit ``44890ec`` (the patch and the
fault below), with the line deleted in the RTL, ``make bench-config SIM_THREADS=4``::

    1008: map writes with a lookup on link 1 in the next cycle
    BENCH FAIL lane 0 cycle 1020: lookup accepted at cycle 1011 (READ set 70 address tag 0x287462 ptag 17 mask 0xffff limit 4096)
      expected kind 0 alloc 1 hit 0 dirty 0 way 0 set 70 ptag 17 vtag 0x000000 src 0x00e
      seen     kind 0 alloc 1 hit 0 dirty 0 way 0 set 70 ptag 0 vtag 0x000000 src 0x00e

The run stops at its first failure. With the case's loop cut to one case
at a time (in a copy of the patched bench; the edit also cut a later
loop of run config and one of run parity, with the same bounds, to one
pass), each of the eight failed at its own lookup's lane word,
whose expected ptag was 17 to 20 for the four writes that set an entry and
0 for the four that clear one. With the RTL as it
is, ``make bench`` passes all twelve runs.

The sign-off command's faults check of the top now plants the deletion
(``map_write_match_lost_on_link1`` in ``signoff/coney_ptm.faults.toml``,
which checks with grep that the line is gone). ``signoff run
signoff/coney_ptm.toml --only faults`` with the bench of ``66eb83b`` and
the new fault::

    FAIL  faults       3 of 4 items passed, 778 s
            fail map_write_match_lost_on_link1: no item of bench went from pass to fail

and ``--only bench,faults`` at ``44890ec``::

    PASS  bench        16 of 16 items passed, 388 s
    PASS  faults       4 of 4 items passed, 432 s

The bench's figures are those of release 1.4 (ingress 2.000, bank 1.000,
9 cycles, retire walk 2,061 under full load). The RTL is unchanged, so the
layouts are release 1.4's.

Sign-off with the new bench
---------------------------

In a clean clone, ``make bank-backend top-backend THREADS=8`` at
``66eb83b``, then, after a pull to ``44890ec`` (whose changes touch no
input of the layout stages, which were not run again), ``make signoff
THREADS=8``::

    PASS  bench        15 of 15 items passed, 862 s
            note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
    PASS  faults       8 of 8 items passed, 676 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS ptm_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  bench        16 of 16 items passed, 614 s
            note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
    PASS  faults       4 of 4 items passed, 464 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS coney_ptm: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` then ran the own checks and the reference check, which
passed with release 1.4's figures: flat timing of all 41,152 registers,
+64.2 ps of setup at SS and +10.1 ps of hold at FF; flat insertion 516.3
ps against 595; reset, scan (40 chains) and the SLVT share; reference
-1.3 ps at FF in both modes (limit 2.0). The command exited 0.

Slack, area and power are release 1.4's: bank +81.9 ps setup at SS and
+10.8 ps hold at FF, top +44.1 ps and +7.4 ps, top cell area 4,677.8 um2,
power 301.72 mW. CI (``.ci/run`` on a clean clone with an empty HOME) ran
beside this sign-off on the same machine and exited 0 in 3,319 s, so
neither run's times stand for the machine alone. The bench's 101 and 106 s
compare with 53 and 57 s in release 1.4's clean run; the new cases lengthen run config from
32,083 to 32,227 cycles (``make bench-config`` at ``66eb83b`` and in the
sign-off run at ``44890ec``), so most of the difference comes from the
load of the two runs.
