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
