Top: the banks' balance to the top at both corners
==================================================

In release 1.0 the banks' registers stood 43.9 ps after the top registers'
mean at SS and 71.1 ps after it at FF (top clock report of the release
layout, registers of the banks by their timing views). The own flat timing
check, which counts the banks' registers in the mean clock arrival, failed
by 15.8 ps at SS on ``in0_flit[38]``, since the top's input registers
captured 44 ps before the mean from which the input budget counts.

Why FF differs from SS
----------------------

A scratch session timed the routed release layout at one corner at a time
(its netlist, SPEF and the banks' views of that corner) and walked the clock
path back from a bank's clock pin and from registers of two top groups,
adding up the cells' delays (output less input arrival) and the wires'
(input less driver arrival). The part ahead of the first trunk repeater
(the PLL's output buffer and the mux) is in the arrival but in neither
share.

================================== ======== ======== ======== ======== ========
Clock pin                          Arrival  Cells    Wires    Arrival  Cells
                                   SS       SS       SS       FF       FF
================================== ======== ======== ======== ======== ========
``u_bank0/clk``                    380.6    169.3    154.4    285.9    99.0
``u_bank6/clk``                    382.5    170.8    154.9    287.2    99.5
head register (map match)          552.4    384.8    110.7    344.2    199.8
head register (response buffer)    548.5    381.1    110.6    344.0    199.8
channel 2 register (lane spine)    544.6    335.9    151.8    380.3    195.4
================================== ======== ======== ======== ======== ========

The wires' delay is the same at both corners (152 to 155 ps to a bank pin,
109 to 111 ps to the head), since the kit has one set of extraction rules,
while the cells' falls to 52 to 59% of its SS value at FF. To a bank pin a
third of the time is wire: the trunk and the H-tree run on M7 at double
width over 400 um. Inside the bank the view's latency falls from 211 ps to
137 ps (65%). The head group left the trunk at its second repeater, ahead
of the H-tree, and made up the time with a chain of RVT 4x buffers (74 ps
for one stage at SS) and five levels of RVT buffers and a clock gate, so
only a fifth of its time is wire. Balanced at SS, it came out about 40 ps
early at FF for that alone, and it had come out of routing 44 ps early at
SS as well. The channel groups, which hang on the H-tree's nodes, share
more of the banks' wire and stood nearer the banks at FF.

The cells' ratio of FF to SS delay for a buffer at 40 ps input slew and
12 to 46 fF of load (kit's Liberty): RVT 0.49 to 0.56, LVT 0.52 to 0.59,
SLVT 0.55 to 0.62. The threshold voltage moves the ratio far less than the
wire share does.

Changes
-------

* The banks' registers are clocked earlier (SLVT tree, record "Bank: clock
  tree, scan order and hold buffers"), so the top's groups need less chain.
* A group first tries the nearest bank row's tap, where the banks hang, and
  then the trunk and H-tree as before.
* The group trees, chains and clock gates are SLVT like the banks'.
* On the routed wires every group, the head's included, is trimmed to the
  banks' registers' mean at SS (by the views), by slower threshold voltages
  from the chain's start. Release 1.0 trimmed the other groups to the head
  group, which was itself early.

Results
-------

Top clock report at SS and FF (extracted parasitics, the banks' registers
by their views) and the own flat checks, on the routed layouts:

============ ======== ======== ========== ========== ===========================
Run          Banks    Banks    Latest,    Latest,    Own flat timing
             after,   after,   by views   flat
             SS       FF
============ ======== ======== ========== ========== ===========================
release 1.0  +43.9    +71.1    594.1      601.3      -15.8 ps setup at SS
n4a          +5.2     +42.0    541.2      538.7      pass (SS +35.5, FF hold +6.5)
n7           -2.1     +41.5    540.6      538.2      pass (SS +26.6, FF hold +8.4)
n9 (1.1)     +2.4     +45.5    540.2      see the release record
============ ======== ======== ========== ========== ===========================

The runs are those of record "Top: the supply and the routing at the
spine's mouths". At SS the trim now brings every group to within a few ps
of the banks. At FF the gap fell from 71.1 to about 42 ps, and it is the
head group's: in every run the head group hangs on the trunk's second
repeater, since from the first bank row's tap its tree arrives 40 to 60 ps
after the banks' registers and its input slew reads 95 to 102 ps against
the 70 ps rule, and from the H-tree's first node its slew reads 74 ps. The
trim then adds some 70 ps at SS to it by RVT cells (n4a: 5 of its 63 cells),
which give only about half of that at FF. The other four groups hang on the
taps. The hold at the boundary at FF is repaired (own flat timing), so the
gap costs hold buffers and not a failure. A faster head tree, by a larger
root or fewer levels, would let the head hang on the tap; that was not
tried.

Port skew at FF
---------------

Sign-off's clocks check on the layout of n9 (``--only slack,clocks,electrical``,
then the run with ``--record``) failed one item::

    fail port_skew/func/FF/clk_core: 0.060617 ns (at most 0.0588), u_rst_sync.stage2$_DFF_PN0_/CLK at 0.4011, mean 0.3405; 1 of 1046 port registers over

Sign-off times the banks by their views, so the mean is the top registers'
alone, and the head group, the largest, sets it. The reset synchronizer's
flops stand in channel 1's group, which hangs on row 1's tap and at FF
stays with the banks, 45 ps after the head group. The check passed at SS
and TT. Two further changes were looked at:

* The bank's set of tree buffers (8x, 12x and 16x SLVT, no 4x) for the
  top's group trees: the head group's tree from row 0's tap still arrived
  at 483.4 ps against a target of 422.1 ps (483.3 ps before), so it hung on
  the trunk again, and the run was stopped after the tree.
* A trim that weighs the fast corner too needs each group's arrival at FF
  in the trim's session, which loads both corners; the arrival of a pin
  there gave the slow corner's figure, and the paths kept at a pin carried
  only the slow corner's tag, so this was not built.

A faster head tree, so that the head hangs on row 0's tap like the other
groups, is what the figures point to; it was not tried.

Chain stages on the routed wires
--------------------------------

Why the head group comes out of routing early. On release 1.1's first
layout (``bfc928e``), a scratch session timed the clock path at SS on the
global routes (``route_global.odb``, estimates with the extraction rules
set) and on the routed wires (``route.odb``, extracted), both before the
trim:

================================== ================ ================
Stretch of the trunk               Global route, ps Routed, ps
================================== ================ ================
first to second trunk repeater     35.1             63.5
second repeater to the H-tree root 22.3             54.5
H-tree root to its first node      13.7             32.4
banks' registers (the target)      434.3            534.1
head group's registers             419.3            461.8
================================== ================ ================

The trunk's nets carry a rule of twice the width, but the routed DEF draws
every piece of them at the least width, and parts run on M1 to M5 in the
spine (20 um of ``clock_trunk_1_out`` on M1). The groups on the bank rows'
taps share that slower trunk with the banks, the head group only its first
stretch. Balanced on estimates, the head group was 15 ps early at global
route and 72 ps early on the routed wires.

The trim then made that up by flavour. ``make top-clock-trim-trials`` (new,
``flow/top_clock_trim.tcl``, one corner a session) timed every trial on the
same ``route.odb`` at SS and at FF; an excerpt, in ps from the banks'
registers' mean at each corner:

====================== ========== ============ ============
Group                  Trial      SS           FF
====================== ========== ============ ============
head                   all SLVT   -72.2        -77.4
head                   RVT, 4     -2.8         -53.0
head                   RVT, 5     +11.4        -48.4
head                   RVT, all   +48.2        -35.8
channel 1              all SLVT   +2.0         -4.8
south                  LVT, 2     -0.8         -7.8
====================== ========== ============ ============

RVT added 69 ps at SS and 24 ps at FF to the head group; no flavour trial
comes within 35 ps of the banks at both corners, so a trim that weighs the
fast corner too would not have closed it. The delay has to come from cells
that scale with the corners as the banks' tree does. The functional ECO
(``flow/top_route_eco.tcl``) now adds SLVT 4x chain stages next to a
group's root, one at a time, while the group stays before the target,
routes them, extracts, and only then trims the rest by flavour. In a trial
of that ECO on the same ``route.odb`` the head group took three stages
(461.8, 483.5, 505.2, 526.9 ps at SS, each stage judged before its nets were
routed), and the trial tables on its result read the head group at +5.8 ps
at SS and -31.2 ps at FF (against -2.8 and -53.0 ps with the RVT trim).

Results of run p1
-----------------

Run p1 is ``make top-backend THREADS=8`` from the floorplan with the
edge margin of record "Top: shapes past the die's north and south edges"
and the chain stages (the flow of ``dd35fab`` less the final functional
pass), on the bank of release 1.1. Its functional ECO gave the head group
three stages (453.6 to 518.7 ps at SS for a target of 527.0 ps) and one LVT
cell; the other groups took LVT only. Top clock report of its final layout:

========================================= ============== ==============
Figure                                    n9 (1.1)       p1
========================================= ============== ==============
banks after the top registers' mean, SS   +2.4           -0.6
banks after the top registers' mean, FF   +45.5          +26.8
port registers from the mean, FF          -16.2 to +41.9 -11.8 to +25.6
largest insertion, banks' views, SS       540.2          545.9
========================================= ============== ==============

Sign-off's clocks check on p1 (``--only slack,clocks,electrical,power,ir``)
passed every item; port skew at FF 33.2 ps against 58.8 ps (60.6 ps on
n9), at every other corner less. It failed the pending row of the old
figure, which has left the list. Its slack check failed one endpoint,
below.

Functional setup after the shift mode's repair
----------------------------------------------

p1 missed setup at SS by 1.9 ps at sign-off (2.3 ps in the flow, -1.6 ps
by the own flat timing check) on ``in1_flit[40]`` to a map match register.
The path carried eight hold buffers on the input net's trunk (200 ps at
SS), for the hold of the ingress skid register that the same net feeds,
which stands 56 ps after the mean at FF; the last two (74 ps at SS) came
from the shift mode's routed repair, which runs after the functional one
and does not see functional setup. The flow now repairs the functional
mode once more after the shift mode (stage ``route_final``, the same
routed repair, no clock changes). A trial of it on p1's ``route_shift.odb``
took the flow's SS setup from 1.9 ps (the pass's first timing; 2.3 ps at
p1's finish) to 13.7 ps, hold unchanged (50.3 ps at SS, 11.8 ps at FF),
with one routing violation left for the finish stage. In a scratch clone
that layout then went through the finish stage (no violation at its first
call, 13.6 ps of setup at SS), sign-off's slack and clocks checks (``--only
slack,clocks``: every item passed, worst setup +9.9 ps and worst hold
+10.4 ps over both modes and all corners, port skew 33.2 ps at FF) and
``make own-checks`` (all five passed). The release's own build of the
same flow is in record "Release 1.1".

In a scratch session on p1's final layout at FF (flow's SPEF), the skid
register stood 56 ps after the port budgets' reference in the functional
mode and 86 ps after it in the shift mode, although both modes share the
tree after the bypass mux; sign-off takes the same reference register in
both modes. Why the flow's shift-mode reference differs was not traced
(a likely cause: with ``scan_en`` held at 1 the registers behind clock
gates drop out of the mean in the layout tool's timing). The shift mode's
hold repair therefore pads some inputs more than sign-off needs. That is
not mended; the final pass only takes back the functional setup it cost.
