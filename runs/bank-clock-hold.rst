Bank: clock tree, scan order and hold buffers
=============================================

The signed-off bank carried 2,876 hold buffers, about 13% of its cells,
and routed at 55.3% utilization. Its latest clock sink stood 247 ps
after the clock pin, against the 200 ps share of the insertion split. The
runs below found which endpoints and which skew called for the buffers,
and changed the flow there. The hold margin of 15 ps and the constraints
are as they were.

Each run was ``make bank-backend THREADS=4`` at the commit named, then
``signoff run signoff/ptm_bank.toml --only slack,electrical,clocks -j 4``
and the own insertion check (``make check-clock-insertion``) on the routed
bank. Rebuilt on 4 threads at ``8f9bb8b``, the bank came out as signed off,
with the same 2,876 hold buffers and the same sign-off figures. To
see the endpoints before repair, a scratch session built the tree from the
legal placement as the flow does and listed every hold check under the
margin, at SS and FF in both modes, with the clock arrival at each end.

Where the buffers were
----------------------

In the signed-off layout the last hold buffer of each chain drives these
pins:

========================== ========= ========================================
Last buffer drives         Buffers   Note
========================== ========= ========================================
scan input (SI)            1,434
SRAM write data            479       ``wd_in``, ``wdata_in``, ``wen_in``
other logic                229       on the way to an SRAM or flop input
flop data (D)              66
earlier in a chain         668       in front of one of the above
all                        2,876     of 2,880 added, 764 at global route
========================== ========= ========================================

Before repair, with the tree of ``8f9bb8b`` and estimated wires, these
hold checks came under the margin. Skew is the capture clock's arrival less
the launch clock's, each the early arrival at that corner.

===== ====== =============== ========= ======== ======== ================
Mode  Corner Endpoint        Under 15  Under 0  Worst    Skew, median/max
===== ====== =============== ========= ======== ======== ================
func  FF     scan input      1,123     90       -7.0     +1.6 / +16.5
func  FF     SRAM input      395       169      -24.8    see below
func  FF     flop D          9         0        +1.6     +0.3 / +3.7
func  SS     scan input      21        0        +8.5     +24.5 / +30.4
shift FF     as func FF
shift SS     as func SS
===== ====== =============== ========= ======== ======== ================

The scan input's hold check has an arc without a condition in the library,
so the shift path is timed in the functional mode too, and both modes
give the same list.

Causes
------

**Chain links across leaves.** The chains were stitched by location after
global placement, before any tree existed, and 3,230 of the 4,324 links
joined flops on two leaf nets. Where a link joins two flops on
one leaf net, the derates cancel over the whole shared tree. Where it
joins two leaves, the check takes their skew and 5% of the tree that they
do not share, up to 6 ps a side at FF. Threading the chains again after the
tree (with the new SRAM branch the only other change) took the scan inputs
under the margin at FF from 1,123 to 60. At ``c91d265`` 299 links cross
leaf nets, and the 59 scan inputs under the margin before repair are all
among them, as were all 1,144 before.

**The snake order.** The stitch meant to sort flops by strip and then along
the strip, but sorted by the signed x first, with the strip only breaking
ties, so chains and scan enable groups ran as thin slices up and down the
bank. One scan enable group ran 90 um up an SRAM channel. The worst scan enable slew of the
signed-off bank read 302 ps at SS, against a limit of 320 ps, and once the
chains had changed, a pin of that group read 321.9 ps and ``electrical``
failed (``214eeda``). The flow's wire estimate had put the pin at 93 ps,
so no repair touched it. With the strips in order the worst scan enable
slew read 261 ps (``2ddfc7c``), and 294 ps at ``c91d265``.

**The SRAM branch.** The SRAM clock pins hung on one buffer beside the
clock pin, with unbuffered wires of up to 200 um to a buffer at each SRAM.
At SS the tag SRAMs were clocked about 10 ps ahead of the registers' mean,
but the wire's delay falls less than the cells' from SS to FF, and at FF
their late arrival was 148 to 151 ps, against an early arrival of 102 to
111 ps at the registers that write them (the select entries, behind a gate
at the root). The SRAM views ask for 50 ps of hold at every corner, so
those inputs took chains of buffers. Moved 20 ps earlier at FF, 104 of the 395 would still have missed
the margin, and moved 30 ps, 15.

Fixes
-----

============ ==============================================================
Commit       Change
============ ==============================================================
``8f9bb8b``  the layout stages take make's ``THREADS``
``ddcdf9e``  the SRAM branch drives one buffer per row of SRAMs, at the
             row's middle SRAM, and that drives a buffer at each SRAM
``214eeda``  after the tree, each chain is threaded again through its own
             flops, one clock net after another, in snake order of the
             nets' centres
``2ddfc7c``  the stitch's snake order sorts by strip first
``f9aea75``  the register tree is built from 8x and 12x buffers
``c91d265``  the tree builder copies clock gates out to their leaves
============ ==============================================================

The chain order is found by tracing each chain from its scan input
through whatever buffers and inverters repair put on it, so it follows the
netlist and names no instance. Repeaters on the SRAM branch every 50 or
100 um made the tag SRAMs later at SS (252 to 260 ps against 215 to
221 ps): the cells cost more than the wire saved.

Results
-------

Insertion is the own check's, at SS from the clock pin, late derate
included. Mean arrival is sign-off's, midway between early and late.
Setup is at SS and hold at FF, in ps.

============ ======= ====== ===== ====== ====== ====== ====== ====== ========
Commit       Latest  Mean   Mean  Hold   Util   Setup  Setup  Hold   Hold
             sink    sink   arr.  bufs.  routed func   shift  func   shift
============ ======= ====== ===== ====== ====== ====== ====== ====== ========
``8f9bb8b``  247.4   236.6  213.3 2,876  55.3%  +71.6  +136.4 +11.3  +11.3
``ddcdf9e``  247.9   235.9  211.9 2,273  55.1%  +63.9  +139.2 +12.2  +12.2
``214eeda``  248.2   236.7  213.7 679    54.4%  +75.3  +134.4 +14.4  +14.4
``2ddfc7c``  264.8   253.1  229.7 612    54.5%  +116.9 +127.1 +14.6  +14.6
``f9aea75``  255.8   241.0  218.1 669    54.5%  +63.2  +134.1 +15.2  +15.2
``c91d265``  246.4   234.1  209.8 619    54.8%  +97.2  +136.6 +14.4  +14.4
============ ======= ====== ===== ====== ====== ====== ====== ====== ========

Hold at SS stayed above +24 ps in every run (+34.4 at ``c91d265``), and
setup at FF above +255 ps. ``214eeda`` failed ``electrical`` on the scan
enable slew above; every other run passed slack, electrical and clocks. At
``c91d265`` the clock skew is 23.5 ps (31.8 before), the port registers
lie within 10.4 ps of the mean, and the clock slew at TT is 40.1 ps.

Of the 619 hold buffers left (3.1% of 19,982 cells), the last drives an
SRAM input for 281, a flop's D for 170 and a scan input for 83. Before
repair at ``c91d265``, 79 SRAM inputs, 59 scan inputs and 13 flop inputs
came under the margin at FF, the worst at -8.0 ps, and none at SS. Of the
buffers, 224 came after the tree and 395 at global route, where every end
already met hold (worst +11.0 ps) and the repair padded ends up to the
15 ps margin. The SRAMs are now clocked 1 to 10 ps ahead of the
registers' mean at FF (117 to 125 ps against 126 ps) and 25 to 30 ps at SS,
but their branch shares only the pin with the registers, so the hold check
takes the derates of both whole paths, and the SRAM views ask for 50 ps.

The tree builder placed the registers differently after each change, and
its levels with them: four at ``ddcdf9e`` and ``c91d265``, five at
``2ddfc7c`` and ``f9aea75``. The insertion moves by 10 to 20 ps between
those commits for that alone.

Insertion
---------

The 200 ps share is not met, and no tree that the builder made came near
it. At ``c91d265`` the latest sink (246.4 ps) is reached through the
driver that the constraints put on the clock pin (19.8 ps), the root
buffer (54.8 ps), a clock gate that was not copied (59.0 ps), a 12x buffer
(44.4 ps) and an 8x leaf driving 32 flops (64.1 ps). Each cell costs 45
to 65 ps at SS with 60 ps slews, and the sinks lie up to 230 um from the
clock pin, so a gate and two buffers below the root already come to about
240 ps. Trees built in scratch sessions from the same placement (estimated wires,
latest and mean late arrival at SS):

=================================================== ======= =======
Tree                                                Latest  Mean
=================================================== ======= =======
4x, 8x and 12x buffers (as signed off)              251.6   240.2
8x and 12x                                          235.9   224.2
8x and 12x, root 16x                                236.2   218.6
8x and 12x, clusters of 48                          240.0   229.0
12x, 16x and 24x                                    245.6   232.1
slew aim 75 ps                                      269.7   255.8
8x and 12x, gates copied to the leaves              229.0   219.6
=================================================== ======= =======

Useful skew of up to 30 ps changed nothing, since the builder found that
it did not pay. The bank's part of the insertion is therefore about
234 ps at its mean and 246 ps at its latest sink at SS, of which 20 to
25 ps is the driver that the constraints put on the clock pin. The top
measured 578.2 ps in all on the signed-off bank, whose latest sink reads
247.4 ps in the rebuild above, so the whole should stay within 595 ps, but
the top was not run again. Re-deriving the split from these trees is for
the specification.

A whole sign-off of ``c91d265`` (``signoff run signoff/ptm_bank.toml -j 4``)
passed 28 checks, equivalence with the copied clock gates, DRC, LVS, gate
level simulation and IR among them, and failed only ``record``: cell area
3,321.4 against 3,409.3 um2, setup slack 97.2 against 71.6 ps and wire
length 207,680 against 221,300 um, each further from the recorded figure
than it allows. The own scan check shifted all four chains (1,082 flops
each), and the floorplan check passed the placed and the routed bank
(53.84% and 54.83%).

Not checked
-----------

The top was not rebuilt on these views, so the balance of its port
registers against the bank's sinks (32.9 ps at SS and 69.1 ps at FF before)
is not measured again. The bank's mean arrival at SS moved from 213.3 to
209.8 ps and at FF from 115.6 to 114.5 ps. ``runs/signoff.csv`` still holds
the figures of the signed-off bank, so the record check fails until the
bank is signed off again with ``--record``. The own flat timing check and
the own checks at the top were not run.

The flow does not repair the scan enable nets, whose slew its wire estimate
puts far below the routed figure, and the worst of them reads 294 ps at SS
against 320 ps. Of the 170 buffers in front of flop inputs, 149 end at the
select entries' data inputs, behind an AO32 gate, where those registers'
leaves are among the latest at FF (125 to 140 ps). Their launching
registers were not traced.

Taken back for the top
----------------------

With the walker's RTL the bank was built with this tree and signed off
(SIGNOFF PASS, 28 passed, figures in ``runs/signoff.csv`` at commit
``87ccb47``), but the top then no longer routed. The bank's timing views
gave the top later outputs than before, averaged over the pins at SS:

=========================== ============= ============= =============
Figure of the SS view       tree before   this tree     tree before,
                            (frozen RTL)                walker's RTL
=========================== ============= ============= =============
lane words, clock to output 357.8 ps      377.7 ps      361.7 ps
responses, clock to output  305.8 ps      318.1 ps      303.1 ps
requests, setup             76.2 ps       86.4 ps       80.2 ps
view's clock tree path      191.1 ps      206.1 ps      202.3 ps
=========================== ============= ============= =============

The top's setup repair put about 840 more repeaters into its channels and
head strip, and its route ended with 85 to 242 violations at the spine's
mouths (record "Top: routing with the walker's bank"). With the bank's tree
as before and the walker's RTL, the top's route ended with 33. The bank's
flow therefore builds its tree as before this work again, and its hold
buffers and insertion are back near their former figures; the scan enable
tree, the frozen outline and the further routing calls stay. A buffer
between each flop that drives a port and its chain successor was tried on
this tree (88 links) and took back only about 3 ps of the average.
