Coney-PTM specification
=======================

Coney-PTM is the tag complex of one 2 MB slice of the server's last-level
cache. It takes lookups and configuration packets from two ingress links of
the mesh stop, gives each request a 5-bit partition tag, and looks the
request up in one of eight tag banks. A bank holds 256 sets of 16 ways,
chooses victims only among the ways that the request's tag may use, counts
lines and misses per tag, and returns each result on its credit lane to the
data arrays. Configuration packets are answered on one egress link. The
block is built in ASAP7 at 850 MHz, with the analog team's PLL at the top.

Everything that can be seen at the ports (field positions, opcodes, the
exact hit and victim rules, statuses, ordering and reset behaviour) is given
in the interface specification, `Coney-PTM interface <interface.rst>`_,
which is authoritative. This document explains how the block is built to
meet it.

The tagging scheme follows the cache control plane of PARD, described in
"Supporting Differentiated Services in Computers via Programmable
Architecture for Resourcing-on-Demand (PARD)", ASPLOS 2015, section 4.2
"Control Plane Design" (the LLC control plane) with its Table 3 "Control
Plane Tables". As there, each request carries a tag, the tag array stores an
owner tag with each line, a parameter table gives each tag a way mask, and a
statistics table counts each tag's occupancy and misses. We differ in a few
places. A hit needs only the address to match, and the line keeps its owner.
The parameter table also holds a line limit per tag. Victims are chosen by
3-bit re-reference ages instead of pseudo-LRU, and retiring a tag flushes
its lines with a walker in each bank.

Levels and names
----------------

The constraints, the floorplan scripts and the sign-off configuration find
objects by these names.

============================ =================================================
Item                         Name
============================ =================================================
top level                    ``coney_ptm``
tag bank, 8 placed           ``ptm_bank``, instances ``u_bank0`` to ``u_bank7``
PLL black box                ``ptm_pll``, instance ``u_pll``
clock buffer and bypass mux  ``u_clk_buf`` (``ptm_clock_buffer``), ``u_clk_mux``
tag SRAM, single port        ``fakeram_256x128``, four per bank, ways 4k to
                             4k+3 in SRAM k (``u_tag_sram0`` to ``3``)
age SRAM, two port           ``fakeregfile_128x64``, two per bank, sets 0 to
                             127 and 128 to 255 (``u_age_sram0``, ``1``)
clocks                       ``clk_core`` on ``u_pll/clk_out`` (1.176 ns),
                             ``scan_clk`` (10 ns), ``ref_clk`` (20 ns)
modes                        ``func``, ``shift``
sizing parameter             ``NUM_TAGS`` in ``ptm_pkg``
============================ =================================================

An age SRAM entry holds the 16 ages of one set (3 bits each, bits 47 to 0)
and one even parity bit per age (bits 63 to 48). A tag SRAM word holds four
32-bit way entries in the layout that the interface specification gives
under "Tag parity".

Lookup path
-----------

A lookup passes ten registers from the ingress port to its result lane. We
count latency from the clock edge that accepts the flit to the edge after
which the lane word is valid at the port, so edges 1 to 10 are 9 cycles of
the 11 allowed.

===== ============== ===========================================================
Edge  Where          Work
===== ============== ===========================================================
1     head           ingress register with skid, map match vector of each flit
2     head           map tag from the lowest match, ``MAP_WRITE``
3     head           tag table read, queue credit and egress space check,
                     request bus register, retiring bit, table write register
4     bank           bank queue write
5     bank           issue: set address captured by the four tag SRAMs and the
                     age SRAM of that set
6     bank           tag compare and parity of 16 ways on the newest copy of
                     the set, set match against the op one ahead, registered
7     bank           op one ahead patched in, hit and victim choice, new ages,
                     registered
8     bank           tag write, age write, count update, lane word register
9     spine          lane repeater register beside the bank
10    south strip    lane output register at the port
===== ============== ===========================================================

Head
~~~~

The head sits in the north strip next to the spine. Each ingress link has a
register with a skid buffer. This lets ``in0_ready`` and ``in1_ready`` be
registers and the head stop without dropping a flit. The two links move
through edges 1 to 3 as a pair and stall as a whole, which keeps ingress
order (link 0 ahead of link 1 in the same cycle). The pair in the mapped
stage, between edges 2 and 3, moves on only when every bank it needs has a
free queue entry (two requests to one bank need two, and a retire needs one
in every bank) and the egress queue has space for every response it needs.
Otherwise the whole head stalls.

The map has 32 entries (valid, VMID, security state, tag). Each flit is
compared with all 32 entries as it arrives, and its match vector is
registered beside it at edge 1. At edge 2 the lowest match gives the tag,
and a miss gives tag 0, which no map entry may name. A ``MAP_WRITE`` writes
its entry at edge 2, as its pair leaves the ingress stage. A flit that
arrives at that same edge was compared with the old entry, so it also
registers whether it matches each writer, and that bit replaces its match
bit for the written entry. In the mapped stage both links read their tag's
way mask, line limit and retiring bit.

Configuration writes take effect in ingress order. ``MASK_WRITE``,
``LIMIT_WRITE`` and the mask clear of ``RETIRE`` go into a write register at
edge 3, as the pair moves on, and land in the tag table one edge later. A
read in between takes the value from the write register. When link 0 writes
the map or a table in the same pair as link 1 reads it, link 1 sees the new
value through a bypass. For the map, link 1 is looked up both with and
without link 0's write, and the write's refusal check, which is known late,
picks the result at the end. A ``MAP_WRITE`` on link 0 with a lookup of the
same VMID on link 1 in the same cycle is the usual example. Refused packets
change nothing and send nothing to the banks.

The head state per tag is listed below. Map entries are separate (32 entries
whatever ``NUM_TAGS`` is).

=================== ====== =====================================================
Register            Bits   Use
=================== ====== =====================================================
way mask            16     ways the tag may allocate, cleared by ``RETIRE``
line limit          13     lines per bank, 0 to 4,096 (above acts as no limit)
retiring            1      set by ``RETIRE``, cleared when all banks are done
retire record       14     source ID and bank field, echoed in the retire's
                           response
banks done          8      one bit per bank's completion word
=================== ====== =====================================================

Request buses
~~~~~~~~~~~~~

The head drives two request buses south, ``rq0`` from link 0 and ``rq1``
from link 1. Each is a 79-bit broadcast word with a valid bit per bank, from
a register at edge 3 to the bank queue at edge 4. Both can be valid for one
bank in the same cycle, and then ``rq0`` is the older.

====== ======== ===============================================================
Bits   Field    Meaning
====== ======== ===============================================================
78:76  op       0 read, 1 write, 2 retire, 3 count read, 4 error read,
                5 error inject
75:68  set      set index
67:45  atag     address tag. A count read uses bit 45 to select the miss
                count, an error inject carries the bit number in 49:45.
44:34  src_id   the packet's source ID
33:29  ptag     the request's tag
28:13  mask     the tag's way mask
12:0   limit    the tag's line limit
====== ======== ===============================================================

The head keeps a credit counter per bank queue, starting at 8. A pair takes
the credits it needs as it moves on at edge 3. A ``RETIRE`` refused with
``BUSY`` sends nothing, so its eight credits come back at the next edge.
Each ``rq_release`` pulse, registered on its way back, returns one. No ready
signal crosses the spine.

Bank ports
~~~~~~~~~~

Every signal pin of ``ptm_bank`` sits on the edge that faces the spine.

=============== ===== ===== ====================================================
Port            Dir   Width Meaning
=============== ===== ===== ====================================================
``clk``         in    1     core clock from ``u_clk_mux``
``rst_n``       in    1     lock-qualified asynchronous reset
``test_mode``   in    1     scan test
``scan_en``     in    1     scan shift enable, also the clock gates' test enable
``scan_in``     in    4     chain inputs
``scan_out``    out   4     chain outputs
``rq0_valid``   in    1     request bus 0 carries a request for this bank
``rq0_data``    in    79    request word
``rq1_valid``   in    1     request bus 1, as bus 0
``rq1_data``    in    79
``rq_release``  out   1     one queue entry freed
``lane_valid``  out   1     lane word valid
``lane_data``   out   56    lane word
``lane_credit`` in    1     one lane credit returned
``rsp_valid``   out   1     response word valid
``rsp_data``    out   50    kind 49:48 (0 count read, 1 retire completion, 2 error
                            log read), tag 47:43, source ID 42:32, value 31:0
``rsp_credit``  in    1     one response buffer freed at the head
``init_done``   out   1     the tag clear after reset has finished
=============== ===== ===== ====================================================

Bank pipeline
~~~~~~~~~~~~~

The bank queue has 8 entries with two write ports and one read port. An op
at the queue head can issue at the next edge, and an empty queue adds
nothing beyond edge 4. One op issues per cycle, in queue order. A lookup or
walk op sends its set address to all four tag SRAMs and to the age SRAM of
its half at edge 5. Count reads, error log reads and error injects take an issue slot
but read no SRAM. A retire leaves the queue as soon as it reaches the head,
without a slot, and op codes 6 and 7, which the head never sends, are
dropped there too. Every entry that leaves the queue sends one
``rq_release`` pulse.

At edge 6 the bank compares the address tag with the 16 way entries of the
newest copy of the set (see Forwarding below) and checks their parity. It
also compares the op's set with that of the op one ahead, which is still
choosing its victim, and registers how that op's outcome would change its
own. Every select that edge 7 will need is registered here, and edge 7
starts from registers. At edge 7 the changes of the op one ahead are patched
in, the hit or victim is chosen over the permitted ways, and the new ages
are computed and registered. At edge 8 the tag and age writes go to the
SRAMs, the counts are updated and the lane word is registered.

The victim choice and the limit check follow "Lookups" in the interface
specification. In short, a tag below its limit may take any permitted way
with good parity, the lowest invalid one if there is one and otherwise the
oldest (lowest index on a tie), and a tag at its limit may replace only its
own lines. A hit sets the age to 0 and a fill sets it to 6.

Slots
~~~~~

A bank has one tag SRAM access per cycle, because the tag SRAMs are single
port. A lookup that writes a tag (an allocating miss, or a write hit to a
clean line) uses the SRAM again at edge 8, and a registered signal blocks
the issue at that edge. Such a lookup costs the bank two cycles. Read hits
and write hits to dirty lines write only ages, on the age SRAM's separate
write port, and cost one. A bank therefore serves one lookup per cycle on
hits and half a lookup per cycle on a stream of allocating misses. Two
lookups per cycle at ingress, spread evenly over eight banks, offer each
bank a quarter of a lookup per cycle, well inside either rate.

Forwarding
~~~~~~~~~~

Every tag and age access, lookups and walk ops alike, goes through this one
pipeline. An op reads its set at edge 5 and decides at edge 7, and the
writes it can miss come from the three ops ahead of it. Here "ahead" counts
issue cycles, so the op two ahead issued two cycles before ours.

* The op two ahead sits in the edge-7 register while our op compares, and
  it writes the SRAMs at our edge 6, after our read. When it is in our set,
  its whole result (way entries, parity flags and ages) replaces the SRAM
  data before the compare.
* The op one ahead decides at our edge 6. Edge 6 registers whether it is in
  our set and whether it names our line and our tag, and at edge 7 its
  filled or invalidated way, its dirty bits and its age vector are patched
  in from its edge-7 register.
* The op three ahead wrote at the edge of our read. A tag write blocks issue
  at its own edge, so no tag write can be missed this way. The age SRAM has
  a separate write port and returns the old entry when a read meets a write
  to the same entry, so a one-entry age history keeps the ages written at
  the last edge, and edge 6 takes them when the set matches.

Older writes are in the SRAMs before the read. A tag write rebuilds whole
4-way words from the forwarded copy, because the tag SRAMs have no write
mask, and a way whose stored entry has bad parity keeps its raw bits.

As an example, two misses to line X in set 9 arrive one cycle apart. The
second compares its tags while the first is still choosing its victim, and
its raw read misses. At edge 7 it takes the first one's fill and hits it,
and the line is allocated once. A hit followed two cycles later by a miss to
the same set finds the hit's age reset in the edge-7 register, and three
cycles later in the age history. The pipeline stalls for no hazard beyond
the tag write's own slot. An age with bad parity reads as 7 and is rewritten
with good parity at the next age write of its set.

Retire and the walker
~~~~~~~~~~~~~~~~~~~~~

``RETIRE`` of tag T clears T's way mask and sets its retiring bit at edge 3,
so no later lookup can allocate for T, and sends a retire request into each
bank queue behind the lookups already accepted. ``MASK_WRITE`` and
``RETIRE`` naming a retiring tag, and a ``MAP_WRITE`` that makes an entry
valid with a retiring tag, are refused with ``BUSY``. The refusal follows
ingress order, so a packet is refused if its tag was retiring in any cycle
since its acceptance, even if the bit clears while it waits. Each place
where an accepted flit can wait (the skid, the ingress register and the
mapped stage) keeps a seen bit beside it, set while the retiring bit of its
tag is set and handed on with the flit. The seen bit is taken from the
entry's tag for a ``MAP_WRITE`` and from the address tag otherwise. Only a
``RETIRE`` ahead in ingress order can set a retiring bit before the packet
is decided, so the bit never refuses a packet that ingress order lets
through.

Each bank has one walker with a set pointer and, per tag, a retiring bit, a
started bit and a start set. The retire request sets T's retiring bit. The
walker runs while any retiring bit is set. For each set it issues one set op, which reads the set
through the normal pipeline and sees all earlier writes. At edge 7 the set op
looks for valid ways with good parity whose owner is retiring. It invalidates
the clean ones and the lowest dirty one in one tag write, and it sends the
dirty one's writeback on the lane. The other dirty ways of retiring tags that
it saw are registered as the walker's claims, a 16-bit way mask.

The walker then issues one re-issue for each claimed way, lowest first, and
clears that way's claim at the issue. A re-issue names its way. At its edge 7
it invalidates that way and sends its writeback if the way still holds a
valid dirty line with good parity whose owner is retiring, and otherwise it
writes nothing and gives its lane credit back. A re-issue checks the parity
of its own way only and does not count in the error log, because its set op
has already counted the set. Re-issues follow one another
without waiting for a decision: each sees the writes of the ops ahead of it
through forwarding, like any other op, and a tag write still rebuilds the
whole 4-way word from the forwarded copy. A re-issue touches only its own
way, so a tag that joins the walk in the middle of a burst cannot take a
claimed way's slot.

The pointer moves to the next set at the set op's edge 7 when it claimed
nothing, and otherwise at the issue of the last re-issue. The next set op
may issue while re-issues of the previous set are still in flight, since it
reads another set.

The first set op whose edge-6 test finds T retiring and not started records
its set as T's start and sets the started bit. Every set op issued after
that one also sees the tag, and a set op with its re-issues leaves no dirty
line of the tags it saw in its set. When the pointer moves into a set s, each
started tag whose start is s is done, after ops that saw the tag have walked
all 256 sets. A tag that is retiring but not yet started can't be done, so a
start left from an earlier retire of the same tag, or the reset value 0,
never ends a walk. A set op issued between the pointer's move and the
completion still sees the tag, finds no line of it and records no start.
The pointer therefore rests one set past the start after a walk in an idle
bank, and the next retire starts there. Say the walker, retiring
tag 3, is in a burst of re-issues for set 40 when tag 5 joins. The re-issues
go on with the ways that tag 3's set op claimed, the pointer moves to 41,
the set op for 41 is the first to see tag 5, and tag 5's start is 41. Set 40
is walked for tag 5 at the end of the lap. Lookups that were ahead of the
retire in the bank queue issued before that set op, so the walk also sees
every line of tag 5 that such a lookup filled.

The completion of a tag leaves with the writes of the last op of the set
before its start, that is at the edge 8 of the set op that claimed nothing
or of the last re-issue. At that edge the tag's retiring and started bits
clear, so every op issued before then, the last re-issue included, still
sees the tag as retiring. The bank then sends a completion word to the head,
and one edge after that last step it clears the tag's line count (see
Counters). The head answers the ``RETIRE`` when all eight banks have
reported.

Every walk op is a full read-modify-write, one dirty line at a time. A walker
that read a set once and then wrote it several times would erase, with its
stale copy, a lookup's fill of another way of the same SRAM word in between.

The walker takes any cycle that the queue head cannot use. A set op can
issue three cycles after the previous set op, once that op has decided at
edge 7 and the pointer has moved. While a walk is active the walker goes
first with a set op when three head issues have passed since its last set
op. A re-issue goes first whenever the walker holds a claim and the issue is
free (no tag write at that edge and a lane credit), and it leaves that count
alone. Re-issues therefore come on top of the walker's one issue in four, and
no lookup issues between the first and the last re-issue of a set. A walk op
reserves a lane credit at issue and gives it back if it sends no writeback.
Lane words leave in pipeline order. A writeback therefore reaches the data
arrays before the word of any later fill of its way.

Only the lookups issued between a set op and its decision, at most two, can
change a claimed way before its re-issue. If one of them evicts a claimed line, its
lane word carries that line's writeback, and the re-issue finds the way
taken and writes nothing.

Walk time
~~~~~~~~~

Under full load a set has one set op, exactly three lookups and one
re-issue for each claimed way. Every op takes its issue cycle and, with a
tag write, the blocked cycle three edges later, and no cycle is idle: the
re-issues take every free issue slot from the set op's decision on, and the
pointer has moved by the last re-issue's issue, so the next set op waits
only for the head's third issue. The order varies from set to set, so a set
op has zero to two lookups in flight. Without the re-issues a set costs at
most 8 cycles, and over a lap 256 sets take 2,048 cycles beyond the
re-issues, whatever the number of dirty lines in a set. A retire
that joins just after a set op's test gains nothing from that op, whose set
is walked again at the end of the lap, so a walk takes at most 257 sets, or
2,056 cycles. To this come the retire's wait at the head for a free
entry in all eight bank queues (a bank in a burst of 15 re-issues frees no
entry for about 33 cycles), its wait in the bank queue behind at most 7
entries (14 cycles) and up to two set ops of a running walk (4 cycles), and
the pipeline to the last decision and the completion path to the egress
port (about 10 cycles), about 2,117 cycles in all against the 2,200 allowed.

The walk figure leaves out the writeback slots and the cycles in which the
lane had no credit. A writeback slot is a re-issue's issue cycle and the
cycle of its tag write. A set with one to sixteen dirty lines of a retiring
tag adds none of its cycles to the figure, so the 83 cycles of margin cover
the estimates above and not the dirty lines. The cycles left out are those
of the bank with the most, since the banks walk side by side. The bench sees
only lane words, so it counts a writeback slot for each walker writeback
that leaves at most 8 cycles after the previous walker writeback of its set
(the widest gap within one visit of a set, when two re-issues find their
ways taken), with cycles without credit not counted in the gap. It keeps
the cycle of a re-issue that found its way taken, and a set visited twice
in one walk counts its first writeback of each visit. Its figure can
therefore only be larger than the specified one.

Under a saturated bank with allocating misses and D dirty lines of the
retired tag in every set, a set takes 8 + 2(D - 1) cycles in all on
average. The walk
takes about 256 (8 + 2(D - 1)) cycles in total, for example 3,072 cycles with
three dirty lines a set, which the bench prints as the total figure.

Counters
~~~~~~~~

Each bank keeps, per tag, a 13-bit line count and a 32-bit miss count that
wraps. The counts are updated at edge 8 from the edge-7 register. A fill
adds a line to the filling tag and takes one from the victim's owner. The
limit compare reads the count at edge 6, where it still lacks the changes of
the two ops ahead. It adds the change of the op in the edge-7 register and
registers three results for the op one ahead (one line fewer, the same, one
more), and edge 7 picks one when that op's outcome is known.

Walker invalidations leave the counts alone while the walk runs. When a
retire completes, the bank clears its tag's line count one edge after the
last step. This also covers lines with bad parity, which the walker cannot
invalidate, so after a retire's response the tag's line count is 0 in every
bank even if a bad-parity line of the tag stays in a set.

``COUNT_READ`` names one bank and reads the count at edge 8 in its turn. By
then every earlier op of that bank has updated it, so the value is exact
without a bypass and includes no later op.

Lanes and credits
~~~~~~~~~~~~~~~~~

The bank's lane word goes through the spine register beside the bank (edge
9) and the south output register (edge 10) to ``laneN_valid`` and
``laneN_data``. Credits come back through a south input register and a spine
register to ``lane_credit``.

Each lane starts with 16 credits after reset (``LANE_CREDITS`` in
``ptm_pkg``), one for each of the data array's 16 lane buffers. Every lookup
and walk op reserves one at issue, and a bank issues nothing that may
produce a lane word without one. A credit comes back to the bank at the
earliest 9 cycles after the op that used it issued (5 cycles to the port,
one into the data array, 3 back), and is usable at the next issue, so about
11 cycles pass between two uses of one credit when the data array frees each
buffer a cycle after taking the word. Sixteen credits cover that loop with
margin, so a lane carries one word per cycle. A lane without credit stops
its bank, whose queue then fills and holds ingress.

Responses
~~~~~~~~~

Count reads, error log reads and retire completions leave the bank on its
response port. The bank holds 2 response credits, and a count or error read
reserves its credit at issue. A count or error log word carries the
request's tag and source ID back, and the head adds the bank's number to
make the egress response. A completion word carries the tag, with source
ID and value 0. Retire completions are kept as pending bits per tag and
sent in a cycle with a spare credit and no read word leaving. While a
completion is pending, a read issues only if it leaves a credit free for
the completion, so at most the reads already issued go ahead of it and a
stream of reads cannot hold it back. The top registers each bank's response
word into a per-bank buffer and returns ``rsp_credit`` as it drains it.

All responses leave on the egress link from one queue of 8 entries, behind
the output register. Space in it is reserved when a packet that needs a
response leaves the mapped stage and is freed when the response moves to the
output register. A bank response therefore does not wait for space, and the
head stalls when space is short. The head answers ``MAP_WRITE``,
``MASK_WRITE``, ``LIMIT_WRITE``, ``ERROR_INJECT`` and all refusals itself.
Responses are not ordered and the partner matches them by source ID.

Tag parity
~~~~~~~~~~

A way entry whose parity is bad is excluded from hits, victims and
writebacks, and its stored bits are kept when other ways of its word are
written. The first lookup or walk op that finds one records its set and way
in the bank's error log, and a saturating count records how many ops found a
bad way. ``ERROR_READ`` reads the log, and ``ERROR_INJECT`` flips one bit of
the next fill in a bank so that the path can be tested. We chose a log over
a fourth lane word kind so that the lookup's lane word still reaches the
data arrays.

Each read also clears the log, so that firmware can tell new errors from
old ones (interface specification, "Error log"). The read takes the log at
the write edge where it stands in the select register, and the same edge
clears it. A read and an op that found a bad way never stand there
together, since the stage carries one op a slot, so the op behind the read
starts the new log one edge later.

Model checking
~~~~~~~~~~~~~~

The ordering rules of the tag state are checked with two small Murphi models
(``make model``). The message model has two links, the map and mask writes,
retires, lookups, one bank queue, the walker and retire completion, with two
tags, one bank, two sets and two ways. The pipeline model follows the bank
cycle by cycle with its forwarding, slots, set ops, claims, back-to-back
re-issues and lane order. It has two tags and two sets of three ways in one
SRAM word, so a set op can claim two ways, a lookup in flight can fill the
way that it freed, and a retire can join between the two re-issues. Both
models check that a line has one owner, that counts equal lines, that a
writeback precedes any refill of its way, that every retire completes with
no line of its tag left, and that nothing deadlocks. The pipeline model also
checks that a completion leaves no earlier than the writes of its set's
last op.

Neither model finds an error in the walker rule as specified above, and
each of these rules, changed on purpose, is caught: the refused mask write,
the start at the first set op that sees the tag (in both models), forwarding
of the op one ahead, two edges of age history, the full read-modify-write of
every walk op, the retiring bits taken at edge 6, a re-issue that writes
back its own way and not the lowest dirty one, the pointer's move at the
last re-issue's issue (moved at the set op's issue or decision instead), the
retiring and started bits clearing with the completion, the started bit in
the done test, and the completion at the edge 8 of the set's last op. In
``make model`` at commit ``7af25e7``, on one thread, the message model
reached 9,555,440 states in 238 s and the pipeline model 1,249,310 states in
141 s, with 193,501 states in 18 s for its copy that checks the ages.

To stay within five minutes both models leave out limits, parity, counter
reads, lane credits and the walker's one slot in four. The message model
also leaves out partial masks (so no eviction) and the other seven banks,
and it lets any number of lookups in between a set op and its re-issues. The
pipeline model sends lookups to one set only and leaves out the bank queue,
the lookups of a retiring tag and writes with a one-way mask. It checks the
ages in a separate copy with two ways and no retires, since only lookups
write them. The models' own notes give their sizes, decisions and the cases
they suggest for the bench.

Clocking
--------

The PLL multiplies the 50 MHz reference by the strap ``pll_mult`` (17) to
850 MHz. Its output drives exactly one clock buffer, ``u_clk_buf``, placed
10 to 15 um from ``u_pll/clk_out`` just outside the keep-out. The bypass mux
``u_clk_mux`` sits beside it and selects ``scan_clk`` when ``test_mode`` is
high. Its output clocks all registers of the top and the ``clk`` pins of the
eight banks. ``clk_core``, ``scan_clk`` and ``ref_clk`` are asynchronous to
each other. Apart from ``rst_n``, the only asynchronous signal into the core
is the PLL lock, which enters through the reset synchronizers.

The top tree is a trunk from the bypass mux west along the head strip and
down over the west bank column to an H-tree. The H-tree's root stands in
the channel between rows 1 and 2 and its two nodes in the channels above
and below, all west of the spine, and a tap beside each bank row in the
spine drives the row's two bank clock pins. The longest path, to
``u_bank6`` in the southwest, has about 620 um of top wiring and 150 um
inside the bank. Insertion from ``u_pll/clk_out`` to every flop and SRAM
clock pin must stay under 595 ps at the slow corner. We split it from
the trees as measured.

================================ ========== =====================================
Part                             Budget     Measured basis
================================ ========== =====================================
top tree to the bank clock pins  395 ps     341.9 to 351.6 ps at SS, release 1.4
tree inside a bank               180 ps     latest register, bank's own check
margin                           20 ps      placement draws, routing, extraction
total limit                      595 ps
================================ ========== =====================================

The bank's share is measured as the bank's insertion check measures it, from
the driving cell that its constraints put on the clock pin (about 20 ps of
the figure), which stands for the row's tap at the top. The bank's tree came
out at 169 to 188 ps in different placement draws of the same netlist, and
at 182.7 ps in release 1.4's layout, 2.7 ps over its share (record
"Release 1.4"). The top's tree reached the bank pins at 383.5 to 392.4 ps
in release 1.1's routed layouts (record "Top: the supply and the routing at
the spine's mouths") and at 341.9 to 351.6 ps in release 1.4's, whose
largest insertion is 518.9 ps by the banks' views and 516.3 ps timed flat
(record "Release 1.4").
Since the tap is counted in both shares, the flat figure comes out about
20 ps under the sum, so the margin in flat terms is about 40 ps. The first
split gave the bank 200 ps, but every RVT tree that the tree builder made
took 230 to 260 ps, so the top's registers had to wait for the banks and
the total came to 601 ps.

Inside a bank the SRAM clock pins do not join the register tree. A root
buffer beside the clock pin drives one buffer for each row of SRAMs, and
that drives a buffer at each SRAM's clock pins, so the SRAMs are clocked
as early as the wire from the pin allows. The register tree, the SRAM
branch and the clock gates are SLVT, and each clock gate takes the drive
that matches its load (the RTL wrapper names ``ICGx1_ASAP7_75t_R``, and
the flow swaps the cell). The tree builder copies the clock gates out to
their leaves, so a gated flop sees a gate in place of a leaf buffer. After
the tree the scan chains are threaded again through their own flops, one
leaf clock net after another, so that a chain link rarely joins two
leaves and takes their skew as a hold miss. The bank's registers then lie
within 25 ps of each other at SS, and the bank needs few hold buffers.

The trunk and the H-tree's runs carry the rule ``clock_trunk``, which keeps
the least width and doubles the spacing, and they run on M6 and M7 but for
pin access. Twice the least width, the rule of release 1.1, is in none of
the kit's width tables, so the router drew every piece at the least width
without the rule's spacing. The table's next width on M6 and M7, 0.16 um,
routed, but sign-off's extraction reads such a wire at the least width's
resistance (record "Top: recovery of release 1.3"). Over a bank only M7 is
open to the top, since the banks' abstracts block M1 to M6, and it carries
some of the vertical buses (see Vertical wiring) with room to spare, while
the spine's M7 is full. The root and the nodes therefore stand in the
channels at the trunk's x, so that their runs to each other are straight
M7 over the west banks. A run that turned in the root's own channel went
down the spine, and the router took over 200 um of the trunk down to M1 to
M5 there.
Each routed layout is read back (``runs/scripts/top_trunk_wires.tcl``) and
judged: every run on M6 and M7 at the rule's width, none tapered there, and
no run below M6 of 2 um or more.

The least width's resistance makes the trunk's wire a large part of the
banks' insertion. That part matters at the fast corner, since a wire's
delay is the same at every corner while a cell's falls by 30 to 50% from SS
to FF. The trunk therefore has a repeater every 100 um, five in all, so
that cells rather than wire carry the banks' clock beyond the head group's
branch.

The H-tree has a root, two nodes and a tap at each bank row, and there is a
register group for the head strip, each channel and the south strip. The
H-tree's buffers and the groups' roots stand between a VDD and a VSS strap
(see Power and IR). Each group's root hangs on
the nearest bank row's tap if it still reaches the banks' registers in
time from there, and otherwise on the latest point of the trunk or H-tree
that does. The head group, with 4,900 of the top's 5,880 registers, is too
slow from row 0's tap and hangs on the trunk's last repeater. The trunk
and H-tree buffers are fixed where the tree puts them.

Top registers that exchange data with a bank (the request bus registers, the
lane and credit spine registers, the response registers and the release and
``init_done`` registers) are balanced to the banks' internal sinks, not to
their clock pins, so the boundary needs few hold buffers. The tree builder
takes the insertion that the bank's timing view gives its clock pin. The
balance is
judged on the routed wires at both corners, and it must bring the banks'
registers within 10 ps of the top registers' mean at SS and within 15 ps
at FF; the top clock report fails otherwise. The clock step after routing
does four things, in this order:

1. A group gets SLVT chain stages next to its root while a stage brings
   it nearer the banks' registers at both corners, each gap weighed against
   what is allowed there (10 ps at SS, 15 ps at FF). Each stage takes the
   buffer size, BUFx4 to BUFx16f, that comes nearest: by its size a stage
   is 13 to 22 ps at SS and about a third less at FF, so the head group,
   whose tree falls more from SS to FF than the banks' wire-heavy path, can
   be balanced at both corners. Both gaps count 1 ps of wire allowance for
   each stage whose nets are not yet routed, and no stage may take the
   group more than 10 ps past the banks at SS or a register of it past
   575 ps (the insertion limit less its margin). A stage that does not
   delay the group stops the flow. In release 1.3's routed layouts a
   stage's routed nets added -1.2 to +0.1 ps to the estimate.
2. Once the stages are routed and extracted, a group that stands more than
   10 ps after the banks at SS gives its last stage back, and the change is
   routed before the next look. The groups' placement estimates price the
   trunk's wire high, so the tree stage puts up to two stages too many on
   the head group.
3. A clock gate whose latest register stands more than 40 ps after the
   banks' registers at SS takes the larger gate size that brings it
   soonest, if that gains at least 5 ps, and a gate that still reaches past
   575 ps stops the flow. The gated trees are SLVT already, so a change of
   flavour would gain nothing there.
4. Each group's first cells, from the chain's start, take the flavour whose
   arrival comes nearest the banks' registers at both corners, each gap
   weighed against what is allowed there (10 ps at SS, 15 ps at FF).

In release 1.1 the banks stood 30.1 ps after the top registers' mean at
FF, since the head group made up the trunk's slow wire in cells. The
finish stage's reroute rounds, which route again the nets of routing
violations left at the end, leave clock nets alone: a violation on clock
nets alone stops the flow, and so does a loss of setup at SS or hold at FF
against what the final repair left, or a negative figure.

Clock gates are instantiated only through ``ptm_clock_gate``, a wrapper of
``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``, on wide register
groups with a natural enable (map entries, tag table entries, queue entries,
age history, per-tag counters).

Reset
-----

``rst_n`` is asynchronous. The top and each bank have a reset synchronizer
(asynchronous assertion, release after two clock edges), and all other
registers reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. All synchronizers take the same input, ``rst_n & (lock |
test_mode)``.

A bank's logic takes its reset straight from its own synchronizer. At the
top the synchronizer's output drives only the port gating and
``lane_reset``, which keeps its load small and its path to the ports short.
The head and the lane registers take their synchronous reset from a register
one edge behind it.

Core reset
~~~~~~~~~~

The core enters reset at once, without a clock edge, when ``rst_n`` falls
or, outside test mode, when the PLL loses lock. Every handshake output
(``in0_ready``, ``in1_ready``, ``eg_valid``, ``laneN_valid``) is gated after
its register by the asynchronously asserted reset, so no port offers or
accepts a transfer in reset, even with no clock. The registers behind the
ports reset at the following clock edges. Every table, counter, queue and
pending response is cleared, and accepted packets that have not yet
produced their lane word or response are dropped.

After release each bank writes zeros into all 256 sets of its tag SRAMs, one
set per cycle (about 301 ns), and into its age SRAMs during the first 128 of
them. It then raises ``init_done``. The head registers the eight
``init_done`` bits and keeps both ingress readies low until all are high, so
no port takes a transfer while the logic behind it is still in reset or
clearing.

PLL reference domain
~~~~~~~~~~~~~~~~~~~~

The PLL has no reset and none of our registers run on ``ref_clk``. Its state
changes only through lock. Stopping the reference for more than 1.5 periods
or changing ``pll_mult`` drops lock at once, which outside test mode puts
the core into reset as above. After the reference runs again with a steady
strap, lock returns after 32 reference edges (640 ns), the core leaves reset
two core edges later, and the tag clear follows. The links reopen about 945
ns after the reference restarts.

Scan clock in test mode
~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high the core runs on ``scan_clk`` and lock is ignored,
so an unlocked PLL cannot hold the core in reset during scan capture.
``rst_n`` alone resets the core, and the synchronizers release on
``scan_clk`` edges. The tag clear runs on ``scan_clk`` too.

Lane reset
~~~~~~~~~~

``lane_reset`` is the inverted output of the top's reset synchronizer. It
rises asynchronously with the core reset and falls with its release. A loss
of lock therefore reaches the data arrays as well as the block. While it is
high the data arrays empty their lane buffers and return no credits, and
after it each lane starts again with 16 credits.

Scan
----

There are 40 chains, eight at the top (``scan_in[7:0]``) and four in each
bank (``scan_in[8+4N+3:8+4N]`` for bank N), with outputs in the same order.
The scan ports are declared in the RTL with the outputs tied low. The flow
swaps the flops for scan flops after the floorplan and stitches the chains
by location after a first global placement. Once the clock tree is built,
each of the top's chains is threaded again so that the flops of one leaf
clock net follow each other, in the order in which the chain first
reached that net, as the bank's chains are. A link then joins two leaves
only where the chain moves on to the next net, about 700 times in the
top's 5,878 flops, and most of the top's scan links need no hold buffer:
release 1.2, stitched by location alone, carried 671 hold buffers on the
top's scan inputs. The banks' chains run from their ports straight to the
bank, so no chain passes between the top's tree and a bank's, and no
lock-up latch is needed. The chains hold at most about 1,000 flops, and a
load takes about 10 us at the 100 MHz shift clock. ASAP7's scan flop has
only an inverted output, so the chains invert. The reset synchronizer flops
are left out, and no chain ends on a synchronizer's first stage. ``scan_en`` reaches all scan flops through a buffer tree.

Floorplan
---------

The die is 305.26 by 583.20 um. The eight banks stand in two columns of four
beside a vertical spine, the head strip runs along the north edge, and the
lane output registers sit in a south strip. The PLL takes the northeast
corner.

The sketch is not to scale. The west column is mirrored (MY), and all bank
pins face the spine.

::

   +---------------------------+------------+
   | head strip: ingress, map, |    PLL     |
   | tables, egress, request   |            |
   | bus registers             +------------+
   +-----------------+----+-----------------+
   | u_bank0 (MY)    | s  | u_bank1         |
   +-----------------+ p  +-----------------+
   | u_bank2 (MY)    | i  | u_bank3         |
   +-----------------+ n  +-----------------+
   | u_bank4 (MY)    | e  | u_bank5         |
   +-----------------+    +-----------------+
   | u_bank6 (MY)    |    | u_bank7         |
   +-----------------+----+-----------------+
   | south strip: lane output registers     |
   +----------------------------------------+

Bank size
~~~~~~~~~

A bank holds four tag SRAMs of 16.72 by 84.00 um (1,404 um2 each) and two
age SRAMs of 8.36 by 33.60 um (281 um2 each), 6,180 um2 in all. At the
estimated 21,000 cells we expect about 3,500 um2 of cells. Utilization is
counted as OpenROAD's ``report_design_area`` counts it, cells and macros
over the core, so 53% needs (3,500 + 6,180) / 0.53 = 18,260 um2. We took 150
by 122 um (18,300 um2, 52.9%) as the first estimate. The bank flow then
sized the core from the synthesized cell area at 53%, counting every flop
as its scan twin, and the outline it gave, 146.61 by 121.50 um, was frozen
with the RTL. The floorplan now lays out that outline whatever the cell
count, so the banks keep their SRAM tracks and the top its bank sites.

The 53% is the floorplan's figure, and the outline in the limits is the
floorplan's outline. It counts the synthesized cells with every flop as its
scan twin, the taps and the six SRAMs, as the floorplan stage reports it.
All that the flow adds later stands in the same core and raises the figure:
port buffers and setup repair at legal placement, then the clock tree and
the hold buffers. The floorplan check holds the legally placed bank to
53 +- 2 points. At commit ``c91d265`` the floorplan reported 53.0%, the
legally placed bank 53.8% and the routed bank 54.8% (record "Bank: clock
tree, scan order and hold buffers"). The walker's RTL change added about
200 cells, and in the frozen outline the floorplan reports 53.2%. With the
SLVT tree (see Clocking) the routed bank reads 55.0% by sign-off, with 273
hold buffers (record "Bank: a faster clock tree from SLVT cells"); the RVT tree that it
replaced needed some 2,700, which took about 1.5 points.

.. image:: images/ptm_bank.png
   :width: 320
   :alt: routed ptm_bank

The routed bank above is drawn by ``make doc-images`` from its final DEF.
The four tag SRAMs stand upright side by side along the outer edge, with
their pins facing the spine and a logic channel on the pin side of each for
its compare logic. The age SRAMs sit next to the victim logic, and the
counters between the pipeline and the spine edge. The west column uses the
bank mirrored. Banks route M1 to M6 and put their supply pins on M6.

Die size
~~~~~~~~

The routed bank is 146.61 by 121.50 um, the outline frozen with the RTL.
Across, the die is two bank columns and the
spine, 146.61 + 12 + 146.61 = 305.22 um, rounded up to the site grid
(305.26 um). The spine and the channels between bank rows are the only gaps
between banks. The channels are 12 um rather than the 8 um first planned,
because the lane registers, the repeaters and the wires that turn from the
spine into each channel needed the room, and no gap exceeds the 12 um
allowed.

Down the die, the south strip, four bank rows with three channels and the
head strip add up to 10 + 4 x 121.5 + 3 x 12 + 50 = 582 um, rounded up to
the row grid (582.12 um), and a margin of two rows (0.54 um) at the north
and south edges takes the die to 583.20 um. The head strip's 50 um are the PLL's 40 um and its
10 um keep-out. The first bank row therefore starts right below the
keep-out and ``u_bank1`` stays 10 um from the PLL, within the 12 um gap
limit and outside the keep-out.

The rows run from 0.54 um to 582.66 um, and no row stands within the
margin. A cell's layout reaches 22 nm past its row, and a rail on the die
edge with its via stacks up to the M7 straps would reach 27 nm past the
die; the margin keeps every shape inside it, with the same rows and the
same placement grid as without it (0.54 um is a whole number of M2 pitches
and an even number of rows). The PLL stands in the northeast corner of the
rows, 0.56 um below the north edge, and ``ref_clk`` reaches its pin over
that gap.

The banks reach the west and east die edges. The west pins sit on the west
edge: each bank's scan ports face the channel just south of its row (or the
south strip for the last row), ``scan_clk`` and ``test_mode`` take the north
end of the edge, nearest the bypass mux beside the PLL, and the top's own
chains, ``scan_en``, the straps and ``rst_n`` stand beside the head strip.
The north edge carries the two ingress links and the egress link west of
the keep-out, and ``ref_clk`` right above the PLL's reference pin. The south
edge carries the 465 lane pins, each lane in one eighth of the edge, in the
order 0, 2, 4, 6, 7, 5, 3, 1 from west to east, so that the west banks'
lanes run from the west edge inwards and the east banks' from the spine
outwards and no lane crosses another.

The spine's wires turn into the channels and the head strip at the bank
corners. The channel rows within 2 um of the bank above, and the head
strip's rows within 2 um of the banks below, are kept free of cells from
1.5 um west of the spine to 1.5 um east of it, and the spine's rows beside
the banks hold only the clock tree's buffers. With cells there, detailed
routing left up to 29 violations at those corners. No row stands within
the banks' 1 um halo of a bank row's edge either: the taps left such a row
only its stretch in the spine, an island of end caps, fill and rails where
the wires turn, and with 38 of them the first routing call left 18
violations along those edges; without them it leaves none (record "Top:
the supply and the routing at the spine's mouths").

Vertical wiring
~~~~~~~~~~~~~~~

A 12 um spine has 333 vertical tracks on M3, 250 on M5 and 187 on M7, 770 in
all. The signals that run north and south between the head, the banks and
the south strip are these.

============================== ==================== =========
Bus                            Bits                 Wires
============================== ==================== =========
result lanes                   8 x (56 + 2)         464
request buses                  2 x 79 + 2 x 8 valid 174
bank responses                 8 x (50 + 2)         416
queue release and init_done    8 x 2                16
bank scan                      8 x 8                64
============================== ==================== =========

Because the lanes run south and the responses north, the busiest cut through
the spine carries about 670 of them (just south of the head strip). That is
close to all spine tracks, which the spine's registers, repeaters and clock
also need for pin access. The lanes, the request buses and the response
buses therefore run on M7 over the bank columns, which stop at M6. One
column offers 150 / 0.064 = 2,340 M7 tracks, of which the M7 power straps
leave the large majority. The repeaters of these buses sit in the spine and
the 12 um channels.

PLL corner
~~~~~~~~~~

The PLL is 40 by 40 um in the northeast corner, where the chip's clock plan
puts its reference bump. A placement blockage keeps cells 10 um away, and a
routing blockage keeps other signals and the core power off it. Only the
PLL's nets and ``VDD_PLL`` reach it, and its ground is the core ``VSS``. The
clock buffer and the bypass mux sit on its core-facing side, just outside
the keep-out.

Power and IR
------------

The bank grid uses M1 and M2 rails with M5 and M6 straps, and the bank's
supply pins are on M6. The top grid uses M8 and M9 straps, 1.6 um wide on a
12 um pitch, fed from a bump array on a 50 um pitch for each core net, and
reaches the banks and the spine cells through M7 straps on a 10.8 um pitch.
The two nets share their bump rows, 50 um apart, and alternate along them
25 um apart, with the pattern centred on the die, so that each net reaches
every edge alike. The VDD site over the PLL carries ``VDD_PLL``, on the
PLL's supply stripes, and the VSS site next to it lands on the PLL's ground
stripes, which the grid joins to the core ground on M9 and M8.

The rows in the spine are only 10 um long, and their rails are 18 nm wide,
so a cell at the far end of a rail from its strap sees most of the drop.
The M7 pattern puts one VDD and one VSS strap over the spine's rows, at
153.9 and 157.5 um, 6.3 and 9.9 um from the rows' west ends. The spine's M7
carries the through traffic between the head and the lower bank rows, and a
second strap pair in it made global routing fail in every placement tried
(record "Top: the grid's via cuts and the spine's supply").

Where the spine meets a channel or a strip (its mouth), the wires into each
bank row's pins turn, so the stacks of vias from the rails to the straps
are left out there to keep the tracks open. The two straps over the
spine's rows are the exception in the channels. Their columns are closed
to wires along the spine by the stacks beside the banks anyway, and the
wires that turn at a mouth cross them on M4 and M6, where each stack takes
one track in every other row. Without their stacks the channel rails at the
mouth drew VSS from straps 14 to 18 um away along the channel, and a mouth
full of repeaters and response registers gave the die's largest drop
(1.81% in release 1.0). The strips keep them as well, but for the first
4 um of the head strip above the banks, where the spine's wires turn into
the head and the first routing call left its violations. With the strips
bare, the south strip's repeaters and the head strip's far rows read 1.86
and 1.61%.

The H-tree's root, nodes and taps stand midway between the two straps over
the spine's rows. At the spine's centre the root drew its ground over
4.9 um of rail, and each of its buffers switches the whole lower half of
the tree. The clock trunk's repeaters in the channels stand midway between
the nearest VDD and VSS straps west of the spine for the same reason; at
the spine's edge, 9 um from the nearest VSS stack, the second repeater had
given a VSS drop of 2.03%. The register groups' roots stand midway between
the nearest pair east of the spine, 1.8 um from each, in every channel and
strip. At the spine's west edge the roots of the south strip and the
lowest channel read 1.62 and 1.63% once the mouths kept their stacks.

The stacks from M2 to M7 and the vias from M6 to M7 use a cut pitch of
0.078 um, and the vias from M8 to M9 one of 0.114 um, since the kit's via
spacing rules need them.

Static IR drop may reach 2% on each rail, core and PLL supplies. Because the
drops of the two levels add, we share it out as 0.5% inside a bank (3.5 mV
of the nominal 0.7 V) and 1.5% at the top (10.5 mV).

================================ ============ ==============================
Load                             Power        Note
================================ ============ ==============================
tag SRAM                         3 mW each    estimate, abstract model
age SRAM                         1.5 mW each  estimate, abstract model
SRAMs of one bank                15 mW        estimate
SRAMs of eight banks             120 mW       estimate
PLL on ``VDD_PLL``               4 mW         analog team's figure
================================ ============ ==============================

The SRAM figures are estimates, because the SRAM models are abstract, and so
are the IR results that rest on them. The logic's power comes from the
activity of the bench's workload run.

Timing budgets
--------------

All timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also at the fast corner. The setup uncertainty of 40 ps includes the
PLL's 20 ps period jitter, and hold uncertainty is 10 ps. Every port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. Port budgets count
from the mean clock arrival at the registers.

========================== ================ ==========================
Ports                      Outside budget   Left inside at 1,176 ps
========================== ================ ==========================
ingress and egress links   470 ps in, out   666 ps after uncertainty
lanes, credits             530 ps in, out   606 ps after uncertainty
``rst_n``                  asynchronous     bounded by a max delay
``pll_mult``               static strap     into the PLL black box
scan ports                 ``shift`` mode   set in the constraints
========================== ================ ==========================

Hold is repaired only on the routed wires, once the clock step has balanced
the tree there, in each mode: 5 ps in hand in the functional mode, and 10
ps in the shift mode. A final functional pass then mends the setup that
the shift mode's hold buffers took on the link inputs. It leaves alone the
cells of every shift path (but those into scan inputs) whose hold at FF
stands under 20 ps, since sizing them up had taken shift hold below 0. Repaired on placement estimates, release
1.2 carried 1,491 hold buffers that sign-off did not need (record "Top:
where the layout's cells come from"). Each timing session of the flow
reads its parasitics before the constraints, since the constraints pick
the budgets' reference register (the one nearest the mean clock arrival)
while they are read, and prints that register with its latency; on the
final layout it must agree with sign-off's within 2 ps at FF in both
modes. The repairs keep setup at SS above 60 ps, since the link inputs
that need hold buffers in both modes also carry the critical setup paths.

The lanes have the larger outside budget because the data arrays are farther
away. The ingress to lane latency is 9 cycles of the 11 allowed, so two
cycles remain if a stage has to be added later.

Inside the block the request buses cross about 600 um from the head to the
south banks in one cycle, and the lanes run from the spine registers to the
south strip. The split of each boundary cycle between the top's registers
and the bank's is set in the bank's constraints, with its derivation beside
it.

SLVT cells may make up at most 25% of all cells.

Size and ``NUM_TAGS``
---------------------

The tag count moves the size most. Each tag costs about 520 register bits:
58 in each bank (line and miss counts, retiring and started bits, start set,
the ending, done and pending completion bits) and 52 at the head (mask, limit, retiring bit, the retire's
source ID and bank field, and its banks-done mask), with their read and
update logic. We planned 32 tags, and the design accepts 16 to 32.
``NUM_TAGS`` is set once, at the first full synthesis, to the value that
brings the block nearest 184,000 cells, and the interface specification then
states that value.

``NUM_TAGS`` is 32 as built, its maximum, and has not changed since the
first synthesis.

================== ========== ================ ============== ==============
Level              Estimate   First synthesis, Release 1.4,   Release 1.4,
                              ``NUM_TAGS`` =   after layout   with fill and
                              32                              taps
================== ========== ================ ============== ==============
``ptm_bank``, each 21,000     17,310           19,810         265,748
eight banks        168,000    138,480          158,480        2,125,984
top logic          16,000     19,294           30,427         702,502
block              184,000    157,774          188,907        2,828,486
================== ========== ================ ============== ==============

The table counts standard cells, and leaves out the bank's six SRAMs and
the top's banks and PLL. The first synthesis is that of commit ``401f912``,
the first with the RTL of both levels, run again with the release's
synthesis tool through the ``bank-synth`` and ``top-synth`` targets of
``flow/flow.mk``. The release's figures count the cells of
``build/ptm_bank/final.v`` and ``build/coney_ptm/final.v`` from the
release's ``make signoff`` (the own SLVT check's counts), and the last
column counts the standard cells of the same layouts' ``final.def``, fill
cells and taps included, which the netlists leave out.

The estimate was 14% high for the block. The bank came out at 17,310 cells
against 21,000, and the top's logic at 19,294 against 16,000. With
``NUM_TAGS`` at its maximum no value comes nearer 184,000 cells, so the
planned size is corrected to about 158,000 cells at synthesis. The layout
adds the clock trees and the repair and hold buffers: in release 1.4 the
bank grows from 17,705 cells after synthesis to 19,810, and the top's
logic from 19,539 to 30,427, about 189,000 cells in all (record "Release
1.4"). The cell ceilings in the sign-off limits are twice the estimates.

Verification figures
--------------------

The top-level testbench prints these figures from its workload run, which
offers a request on both links every cycle, spread evenly over the banks.

=============================== ============================================ ==========
Figure                          Meaning                                      Goal
=============================== ============================================ ==========
``ingress_lookups_per_cycle``   lookups accepted per cycle on both links     at least 2
``bank_lookups_per_cycle``      one bank on a stream of read hits            at least 1
``ingress_to_lane_cycles``      largest latency without contention           at most 11
``retire_walk_cycles``          retire to completion, writeback slots and    at most
                                cycles without lane credit left out          2,200
``retire_walk_total_cycles``    the same, nothing left out                   reported
``bank_miss_lookups_per_cycle`` one bank on a stream of allocating misses    0.5 by
                                                                             design
=============================== ============================================ ==========
