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
