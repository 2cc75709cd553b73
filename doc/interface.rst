Coney-PTM interface
===================

Coney-PTM is the tag complex of one 2 MB LLC slice. It accepts lookups and
configuration packets on two ingress links, gives every request a partition
tag, and looks it up in one of eight tag banks. Each bank returns its result
on its own result lane to the data arrays. Configuration packets are answered
on the egress link. This document gives everything that can be seen at the
ports, which is what the testbench and the reference model are written from.

All ports except ``ref_clk``, ``scan_clk``, ``rst_n`` and ``pll_mult`` are
synchronous to ``clk_core``, the PLL output. The link partners are clocked
from the same clock. A transfer on a valid/ready link happens at a rising
edge of ``clk_core`` where both are high. ``in0_ready``, ``in1_ready`` and
``eg_valid`` depend only on the block's own state, never on the partner's
valid or ready in the same cycle. ``in0_ready`` and ``in1_ready`` are always
equal, so the two links are accepted or held together. An offered flit that
is not taken may be changed or withdrawn. Once ``eg_valid`` is high, it and
``eg_data`` stay unchanged until the response is taken or reset is entered.

Ports
-----

======================= ===== ====== ====================================================
Port                    Dir   Width  Meaning
======================= ===== ====== ====================================================
``ref_clk``             in    1      PLL reference, 50 MHz
``pll_mult``            in    6      PLL multiplier strap, 17 for 850 MHz, static
``rst_n``               in    1      asynchronous reset, active low
``in0_valid``           in    1      ingress link 0 offers a flit
``in0_ready``           out   1      ingress link 0 can take a flit
``in0_flit``            in    96     ingress flit
``in1_valid``           in    1      ingress link 1, as link 0
``in1_ready``           out   1
``in1_flit``            in    96
``eg_valid``            out   1      egress response offered
``eg_ready``            in    1      egress partner can take it
``eg_data``             out   64     egress response
``laneN_valid``         out   1      result lane of bank N (N = 0 to 7) carries a word
``laneN_data``          out   56     lane word
``laneN_credit``        in    1      one buffer freed at the data array, a pulse per buffer
``lane_reset``          out   1      the lanes are in reset (see Reset)
``scan_clk``            in    1      scan shift clock, 100 MHz, through the PLL bypass
``test_mode``           in    1      selects ``scan_clk`` for the core, static in a test
``scan_en``             in    1      scan shift enable
``scan_in``             in    40     chain inputs: 0 to 7 top, 8 + 4N to 11 + 4N bank N
``scan_out``            out   40     chain outputs, same order
======================= ===== ====== ====================================================

Ingress flit
------------

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
95:51     addr     physical address
50:35     vmid     virtual machine ID
34:33     sec      security state
32:28     opcode   see the opcode table
27:17     src_id   source ID, echoed in the lane word or the response
16:0      operand  configuration operand; ignored by lookups
========= ======== ===========================================================

The address is split as offset ``[5:0]``, slice select ``[10:6]`` (ignored),
bank ``[13:11]``, set ``[21:14]`` and address tag ``[44:22]``.

======= ================ =====================================================
Opcode  Name             Fields used
======= ================ =====================================================
0x00    ``READ``         lookup: addr, vmid, sec, src_id
0x01    ``WRITE``        lookup: addr, vmid, sec, src_id
0x10    ``MAP_WRITE``    entry ``addr[4:0]``, vmid, sec, tag ``operand[4:0]``,
                         entry valid ``operand[5]``
0x11    ``MASK_WRITE``   tag ``addr[4:0]``, way mask ``operand[15:0]``
0x12    ``LIMIT_WRITE``  tag ``addr[4:0]``, line limit ``operand[12:0]``
0x13    ``RETIRE``       tag ``addr[4:0]``
0x14    ``COUNT_READ``   tag ``addr[4:0]``, bank ``addr[13:11]``,
                         counter ``operand[0]`` (0 lines, 1 misses)
0x15    ``ERROR_READ``   bank ``addr[13:11]``
0x16    ``ERROR_INJECT`` bank ``addr[13:11]``, bit ``operand[4:0]``
======= ================ =====================================================

Every other opcode is refused with status ``BAD_OPCODE``. Lookups get no
egress response; every other packet gets exactly one.

Partition tags
--------------

``NUM_TAGS`` tags exist (32 in this build; the design accepts 16 to 32). The
map is a table of 32 entries, each with a valid bit, a VMID, a security state
and a tag. A lookup takes the tag of the valid entry whose VMID and security
state both equal the flit's; if several match, the lowest entry wins. A
lookup that matches no entry gets tag 0, which is reserved for such requests.

Each tag has a 16-bit way mask, a line limit (0 to 4,096) and a retiring bit.
The limit counts lines per bank: a tag may hold up to its limit in every bank.

========================= ===================================================
Table                     Value after reset
========================= ===================================================
map entries               all invalid
way mask, every tag       0xFFFF
line limit, every tag     4,096
retiring, every tag       clear
line and miss counters    0
error log                 empty
========================= ===================================================

Configuration packets
---------------------

A configuration packet takes effect in ingress order. Ingress order is the
order of acceptance, and in a cycle where both links accept, link 0 comes
first. Lookups in flight meet configuration writes as Order and collisions
gives.

========================= ===========================================================
Packet                    Refused with
========================= ===========================================================
``MAP_WRITE``             ``BAD_TAG`` if the tag is 0 or at least ``NUM_TAGS`` (only
                          when the entry is made valid); ``BUSY`` if the entry is made valid with a
                          retiring tag
``MASK_WRITE``            ``BAD_TAG`` if the tag is at least ``NUM_TAGS``; ``BUSY`` if
                          the tag is retiring
``LIMIT_WRITE``           ``BAD_TAG`` if the tag is at least ``NUM_TAGS``
``RETIRE``                ``BAD_TAG`` if the tag is 0 or at least ``NUM_TAGS``;
                          ``BUSY`` if the tag is retiring
``COUNT_READ``            ``BAD_TAG`` if the tag is at least ``NUM_TAGS``
========================= ===========================================================

When several checks fail, the status is the first that applies in the
order ``BAD_OPCODE``, ``BAD_TAG``, ``BUSY``. With ``NUM_TAGS`` at 32 every
5-bit tag is in range, so in this build ``BAD_TAG`` comes only from tag 0 in
a ``RETIRE`` or in a ``MAP_WRITE`` that makes its entry valid. A
``MAP_WRITE`` that makes its entry invalid is never refused. Tag 0 takes
``MASK_WRITE``, ``LIMIT_WRITE`` and ``COUNT_READ`` like any other tag.

A refused packet changes nothing. A limit above 4,096 is stored as written
and acts as no limit.

``RETIRE`` of tag T clears T's way mask and sets its retiring bit at once, in
ingress order, so no later lookup can allocate a line for T. Each bank then
invalidates every line of T, writing back the dirty ones on its lane (kind
``WRITEBACK``). When all eight banks have done so, the retiring bit clears
and the response leaves with status ``OK``. T's mask stays 0 until a
``MASK_WRITE``. ``LIMIT_WRITE`` and ``COUNT_READ`` of T are served as
usual while it retires. Map entries that name T are left as they are, so
lookups that map to T during and after the retire get tag T and, with its
mask at 0, allocate nothing. Retires of different tags may overlap, and
each completes on its own. A lookup after the retire can still hit a line of
T that its bank has not yet invalidated; a write hit makes the line dirty,
and it is then written back.

The retiring bit clears when the last bank reports, at least three cycles
before the response is taken, and earlier still while responses wait for
``eg_ready``. A packet accepted before the last bank reports finds T
retiring. One accepted after that, but before the response is taken, may
find T retiring or free. A packet accepted after the response was taken sees
T free, so a partner that needs T free waits for the response.

``COUNT_READ`` returns the named bank's line or miss count of the tag. The
value includes every lookup to that bank before the read in ingress order and
none after it. While a retire of the tag is running, the line count may be
any value between the count before the retire and 0. After the retire's
response, the tag's line count is 0 in every bank. The miss count is not
cleared by a retire and wraps at 2^32.

``ERROR_INJECT`` arms the named bank: the next way entry that the bank writes
for a lookup fill (an allocating miss) after the packet in ingress order has
the given bit inverted after its parity is made. Bits 0 to 31 are the way
entry's bits (see Tag parity). A second ``ERROR_INJECT`` before that fill
replaces the first. The response leaves at once with status ``OK``.

``ERROR_READ`` returns the bank's error log and then clears it. Like a
count, the log includes every lookup to that bank before the read in ingress
order and none after it. Walker steps, which have no place in ingress order,
are included as Error log gives.

Egress response
---------------

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
63:59     opcode   the packet's opcode
58:48     src_id   the packet's source ID
47:45     status   0 ``OK``, 1 ``BAD_TAG``, 2 ``BUSY``, 3 ``BAD_OPCODE``
44:40     tag      the packet's tag field (``addr[4:0]`` or, for
                   ``MAP_WRITE``, ``operand[4:0]``)
39:37     bank     the packet's bank field ``addr[13:11]``
36:32     zero
31:0      value    ``COUNT_READ``: the count; ``ERROR_READ``: the log; else 0
========= ======== ===========================================================

The order of responses is free, whatever the order of their packets, and
the partner matches them by source ID. Responses are not ordered against
lane words either, except that a retire's response never leaves before the
writebacks of its walk (see Order and collisions).
While ``eg_ready`` is low, responses wait inside the block. Once its
response space is full, a configuration packet that needs space holds the
head, and both links stop accepting until space frees.

Lookups
-------

A lookup with tag T, way mask M and limit L goes to bank ``addr[13:11]``,
set ``addr[21:14]``. Each bank serves its lookups in ingress order, and
every lookup produces exactly one lane word. A set holds 16 ways, each with
an address tag, valid, dirty, partition tag (owner) and a 3-bit age.

Hit. A valid way with good parity whose address tag equals the lookup's.
The line keeps its owner. Its age becomes 0. A ``WRITE`` sets its dirty bit.

Miss. T's miss count rises by 1. The candidates are:

* if T's line count in this bank is at least L: the ways in M that are valid,
  have good parity and are owned by T;
* otherwise: every way in M with good parity.

If no candidate exists, nothing is allocated. Otherwise the victim is the
lowest invalid candidate, or, if all candidates are valid, the candidate with
the highest age, the lowest index on a tie. In the second case every
candidate first ages by 7 minus the highest age (saturating at 7). The
victim is then filled: address tag of the lookup, valid, dirty for a
``WRITE``, owner T, age 6. T's line count rises by 1, and if the victim was
valid its owner's count falls by 1.

Lane word (56 bits) for a lookup:

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
55:54     kind     0 ``READ``, 1 ``WRITE``, 2 ``WRITEBACK``
53        alloc    a miss that allocated
52        hit      a hit
51        dirty    hit: the line's dirty bit before the lookup; allocating
                   miss: the victim's dirty bit (0 if it was invalid)
50:47     way      hit or victim way, else 0
46:39     set      the set
38:34     ptag     hit: the line's owner; miss: T
33:11     vtag     allocating miss of a valid victim: its address tag, else 0
10:0      src_id   the lookup's source ID
========= ======== ===========================================================

A miss that cannot allocate has alloc, hit, dirty, way and vtag at 0.

A walker writeback (kind 2) has alloc and hit 0, dirty 1, the line's way,
set, owner and address tag, and src_id 0.

Order and collisions
--------------------

Each bank handles the requests sent to it (lookups, count reads, error reads
and error injects) in ingress order, and every effect of one (hit, fill, age,
counts, error log) is seen by the next, however close they are. The lane
words of a bank's lookups therefore leave on its lane in ingress order, with
the walker's writebacks among them. The table gives the outcome wherever two
requests meet on one line, set, table entry or resource. "After" and "before"
mean ingress order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Two lookups to one bank in one cycle
     - Link 0's lookup is handled first. Its lane word leaves first, and link
       1's lookup sees all its effects.
   * - Two lookups to one missing line, in one cycle on both links or in
       back-to-back cycles on one link
     - The line is allocated at most once. When the first lookup fills it,
       the second hits that fill and sees it dirty if the first was a
       ``WRITE``.
   * - Lookups to one set in consecutive cycles
     - Each victim choice sees the fills, ages and dirty bits of the lookups
       before it. No fill is erased and no age update is lost.
   * - ``MAP_WRITE``, ``MASK_WRITE``, ``LIMIT_WRITE`` or ``RETIRE`` and
       lookups in flight
     - A lookup after the packet uses the new map entry, mask or limit, also
       on link 1 in the cycle of a write on link 0. A lookup before it uses
       the old value, even if it has not yet reached its bank.
   * - Two writes to one map entry, or to one tag's mask or limit, in one
       cycle
     - Both take effect in order, so link 1's value stays.
   * - A line limit and lookups to one bank
     - The limit is the one in force at the lookup's place in ingress order,
       and the line count is the bank's count after every earlier lookup to
       that bank.
   * - ``RETIRE`` of T and a later lookup that gets T
     - The lookup sees a mask of 0 and allocates nothing. It can still hit a
       line of T that the walk has not yet invalidated, and a write hit
       makes that line dirty, so it is written back before the response.
   * - ``RETIRE`` of T and an earlier lookup of T still in flight
     - The lookup may fill a line for T. That line is invalidated (written
       back if dirty) before the retire's response.
   * - ``RETIRE`` of T and a later ``MASK_WRITE`` of T, ``RETIRE`` of T or
       ``MAP_WRITE`` that makes an entry valid with T
     - Refused with ``BUSY``, also on link 1 in the cycle of the ``RETIRE``
       on link 0. The end of the retiring state is given under Configuration
       packets.
   * - ``COUNT_READ`` and lookups to its bank
     - The count includes every earlier lookup to that bank and no later
       one. During a retire of its tag the line count is bounded as given
       above.
   * - ``ERROR_INJECT`` and lookups to its bank
     - The first allocating miss of that bank after the packet is corrupted.
       Earlier lookups are not, even if still in flight, and a later
       ``ERROR_INJECT`` before that fill replaces the bit.
   * - A walker writeback and a later fill of the same way
     - The writeback leaves on the lane first.
   * - A walker writeback and the retire's response
     - The writeback leaves after the retire's acceptance and no later than
       the cycle in which the response is taken.
   * - Lane words of different banks
     - Not ordered against each other.
   * - Responses, including two retires that complete together
     - Not ordered. Each packet gets exactly one response.

Lanes and credits
-----------------

Each lane starts with 16 credits after reset, for the 16 lane buffers of its
data array. Sixteen cover the credit loop (about 11 cycles from a word's
issue in the bank to its returned credit being usable) with margin, so one
word per cycle can be sustained. Every lane word, lookup or writeback,
takes one credit, and each ``laneN_credit`` pulse returns one. The bank never
sends without a credit, so at most 16 words of a lane are ever unreturned.
The data array must never return more credits than it has received words. A
bank whose lane has no credit issues no lookup and no walker step, and its
queue then fills and holds ingress. Count reads, error log reads and error
injects at the head of its queue still issue, since they send no lane word.

``lane_reset`` rises with the core reset, without a clock edge, and falls at
the core clock edge at which reset is left. While it is high no
``laneN_valid`` is high, and the data arrays must empty their lane buffers
and send no credit pulse. They send none afterwards for words received
before it. When it falls, each lane holds 16 credits again. The first lane
word after that comes more than 256 cycles later, behind the tag clear.

Tag parity
----------

A way entry is 32 bits: ``[31]`` parity, ``[30:26]`` owner, ``[25]`` dirty,
``[24]`` valid, ``[23:16]`` address tag bits 22 to 15, ``[15]`` parity,
``[14:0]`` address tag bits 14 to 0. Each 16-bit half has even parity.

A way whose entry has bad parity is never a hit, never a victim and never
written back, and its stored bits are kept unchanged when other ways of its
word are written. It stays in this state until reset. Its owner's line count
is not corrected. The first lookup or set visited by the walker that reads it since the bank's
last ``ERROR_READ`` records it in the bank's error log (the lowest bad way,
where one read finds several).

Error log (``ERROR_READ`` value): ``[31]`` an error has been seen, ``[30:27]``
way and ``[26:19]`` set of the first one, ``[15:0]`` the number of lookups and
sets visited by the walker that found a bad way, saturating at 0xFFFF; the
other bits are 0.

Throughput and latency
----------------------

Each link accepts a flit every cycle while the block is not held up. A bank
serves one lookup per cycle when no tag write is needed (read hits, write
hits to dirty lines). A lookup that writes a tag (an allocating miss, or a
write hit to a clean line) takes a second cycle of the bank.

A lookup accepted at edge 1 has its lane word valid at the port after edge
10, 9 cycles later, when its bank queue is empty and the lane has credit.

Retire: with both links offering a request every cycle and ``eg_ready``
high, the response to a ``RETIRE`` is taken at most 2,200 cycles after the
``RETIRE`` was accepted, however many dirty lines (one to sixteen) the tag
holds in a set. The count leaves out, for the bank where they add up to
most, the writeback slots and every cycle in which its lane had no credit
(at the ports, a cycle in which all 16 words of the lane are unreturned). A
writeback slot is two cycles for each walker writeback that leaves at most 8
cycles after the previous walker writeback of its set, cycles without credit
not counted in that gap.

Reset
-----

Core reset is entered at once, without a clock edge, when ``rst_n`` falls or,
outside test mode, when the PLL loses lock. In test mode (``test_mode`` high)
the PLL lock is ignored and ``rst_n`` alone resets the core. Reset is left
two core clock edges (``clk_core``, or ``scan_clk`` in test mode) after
both are high again.

While the core is in reset, ``in0_ready``, ``in1_ready``, ``eg_valid`` and
every ``laneN_valid`` are low, from the moment reset is entered, and
``lane_reset`` is high (see Lanes and credits). Every table, counter, queue
and pending response is cleared; accepted lookups and packets without a lane
word or response are dropped. After reset each bank clears its tags, one set per cycle (256
cycles), and the ingress links open only when every bank is done. The first
flit offered when ``in0_ready`` or ``in1_ready`` rises is accepted.

The PLL has no reset of its own. It locks 32 reference edges after the
reference runs with a steady ``pll_mult``, and loses lock at once when
``pll_mult`` changes or the reference stops for more than 1.5 periods. While locked,
the rising edges of ``clk_out`` fall at e + k T / ``pll_mult`` for k = 0 to
``pll_mult`` - 1 after each rising reference edge e, where T is the reference
period, each moved by up to 10 ps either way (20 ps of period jitter). Its
behavioral model holds ``clk_out`` low while unlocked; the design relies on
neither this nor a running clock during reset.

Scan
----

``test_mode`` high selects ``scan_clk`` as the core clock through the PLL
bypass. With ``scan_en`` high, every scan flop shifts one place along its
chain at each ``scan_clk`` edge. The chains invert: a bit shifted in comes out
inverted after an odd number of flops. In the RTL the scan outputs are 0.
With ``scan_en`` low, the block works as in functional operation, on
``scan_clk``.

Error log
---------

``ERROR_READ`` returns the bank's log and then clears it, in ingress order,
so firmware that polls the log sees each parity error once.

The rule
~~~~~~~~

A bank's error log holds the errors found since the bank's last
``ERROR_READ``, or since reset if there was none. An error is one lookup, or
one set visited by the walker, that found at least one way with bad parity
(see Tag parity). The log's fields are those of Tag parity, counted over
that window: ``[31]`` an error is in the window, ``[30:27]`` way and
``[26:19]`` set of the window's first error (the lowest bad way of it),
``[15:0]`` the number of errors in the window, saturating at 0xFFFF; the
other bits are 0. An empty log reads 0.

- A lookup to the bank before the read in ingress order is in the read's
  value; one after it is not, and is in the value of the bank's next read.
- A walker step has no place in ingress order. Each one that finds a bad way
  is in exactly one read's value, never in two. That read is at the latest
  the bank's first ``ERROR_READ`` accepted after the response of the retire
  whose walk made the step has been taken, and a step whose writeback has
  left on the lane is in a read accepted after that. The walker's steps go
  into the
  log in the order in which the walker makes them, so if a step is in read
  k's value, every earlier step of that walker is in read k's or an earlier
  read's value.
- A walk visits every set of the bank at least once, and may visit its start
  set a second time at its end, depending on the bank's queue traffic. A
  retire that joins a running walk makes it visit again the sets between
  the first start and its own. The number of walker errors is therefore not
  fixed by the ports: for one retire in an idle walker each set with a bad
  way counts once, and the start set may count twice.
- No read before a ``RETIRE`` in ingress order holds a step of the walk
  that the ``RETIRE`` starts.
- A way with bad parity stays bad until reset (see Tag parity). Each lookup
  or walker visit that reads it counts again, and the first one after a read
  is the new window's first error.
- A read clears the whole log, the count and the first error's way and set,
  also when the count stood at 0xFFFF. The next error after the read is the
  new first error.
- ``ERROR_READ`` of one bank neither reads nor clears another bank's log.
  Every ``ERROR_READ`` gets its response with status ``OK``.
- Reset empties the log.

Collisions
~~~~~~~~~~

"Before" and "after" mean ingress order, where in a cycle in which both
links accept, link 0 comes first.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - ``ERROR_READ`` of bank B on link 0 and a lookup to B that finds a
       bad way on link 1, in one cycle
     - The lookup is after the read: the read's value leaves it out, and the
       log holds it alone afterwards (``[31]`` 1, its way and set, count 1).
   * - A lookup to B that finds a bad way on link 0 and ``ERROR_READ`` of B
       on link 1, in one cycle
     - The lookup is before the read: it is in the read's value, and the log
       is empty afterwards.
   * - ``ERROR_READ`` of B while B's walker visits sets with bad ways
       (a retire)
     - Each such visit is in exactly one read's value, this read's or a
       later one's, as the rule gives. Reads during the walk split the
       visits between them; their counts, with that of the first read
       accepted after the retire's response was taken, add up to the
       lookups that found a bad way plus the walk's visits that did.
   * - ``ERROR_READ`` in the bank's first cycle after reset
     - The links open only after the tag clear, so no read reaches a bank
       before then. The first read after reset returns the errors since
       reset: those of the lookups before it and of the walker steps that
       have reached the log. It returns 0 if there are none.
   * - A log whose count stands at 0xFFFF, then ``ERROR_READ``
     - The read returns count 0xFFFF with ``[31]`` 1 and the first error's
       way and set. The log is then empty, and the next error counts 1.
   * - Two ``ERROR_READ`` of B in one cycle, or back to back
     - The first returns the log. No lookup falls between them, so the
       second returns 0, unless a walker step of a running walk reached the
       log between the two.

Example. Bank 2's set 5 holds a bad way 3, the log is empty, no walk runs in
bank 2, and in one cycle
link 0 offers a ``READ`` to set 5 of bank 2 and link 1 an ``ERROR_READ`` of
bank 2. The response's value is 0x9828_0001: ``[31]`` set, way 3, set 5,
count 1. A second ``ERROR_READ`` of bank 2 returns 0. With the links swapped,
the first read returns 0 and the second 0x9828_0001.
