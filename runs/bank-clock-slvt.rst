Bank: a faster clock tree from SLVT cells
=========================================

The bank's clock tree set the time at which its outputs leave, so the
faster-hold tree of record "Bank: clock tree, scan order and hold buffers"
was taken back when it made them later. The released bank (``3eb17b1``)
reached its latest register 262.2 ps after the clock pin at SS, built every
clock cell from RVT and LVT, and carried 2,732 hold buffers. We brought the
hold work back, built the tree, its SRAM branch and the clock gates from
SLVT cells, let each clock gate drive its own flops, and derived the hold
margin from sign-off. The latest register sink now stands at 170.8 ps and
the bank carries 273 hold buffers.

Every figure below comes from ``make bank-backend THREADS=4`` (or 6) at the
commit named, then the own checks ``make check-clock-insertion`` and
``make check-slvt`` on the routed bank. The release was rebuilt the same way
from a checkout of ``3eb17b1`` and gave the figures of the released layout
again. Insertion is the own check's, at SS from the clock pin with the late
derate. Mean arrival is the flow's, midway between early and late, on the
final layout, and in brackets that of the timing view's session, which
reads the constraints without the driver on the clock pin.

Cause
-----

At ``3eb17b1`` the latest sink was reached through the driver on the clock
pin, an RVT root buffer beside it, the clock gate of ``u_compare`` (736
flops), a 12x buffer and a 12x leaf driving 32 flops:

=============================== ======== ===============================
Stage at ``3eb17b1``            Delay    Cell
=============================== ======== ===============================
driver and wire to the root     29.3     BUFx2 on the port (constraints)
root                            61.4     BUFx24_ASAP7_75t_R, 11 loads
wire to the gate                15.7
clock gate                      27.6     ICGx8DC_ASAP7_75t_L
wire                            0.5
buffer                          46.0     BUFx12f_ASAP7_75t_R, 11 loads
wire                            18.2
leaf                            57.7     BUFx12f_ASAP7_75t_R, 32 flops
wire to the flop                5.8
latest sink                     262.2
=============================== ======== ===============================

Two things kept the tree slow. Each RVT cell costs 45 to 60 ps at SS on
these loads. And the tree builder copied none of the 80 clock gates, with
``-clone_clock_gates`` (``b0bd3e7``, ``6bdcb45``) or without: it took each
gate as a sink and built a tree of its own behind the gates of
``u_compare`` and ``u_select`` (736 and 672 flops), so their flops sat
behind the gate and two more buffers, and the builder balanced the rest of
the tree to them.

Fix
---

============ ==============================================================
Commit       Change
============ ==============================================================
``b0bd3e7``  the hold work of ``c91d265`` again: SRAM branch by rows, chains
             threaded by leaf net after the tree, 8x and 12x buffers
``6bdcb45``  the bank flow reads SLVT at every corner and bars it from
             repair (synthesis reads RVT and LVT as before); the tree, the
             SRAM branch and the gates are SLVT; SLVT fillers, LEF and GDS
             in the GDS merge
``aecb0d6``  each clock gate is copied for every group of up to 32 of its
             flops within 30 um and stands at the group's centre; the gates
             are the tree's leaves at the 8x SLVT gate while it is built and
             take their drive by load after it; the root takes over the one
             buffer that it drove
``a664fc9``  every gate takes its scan enable from the scan enable tree's
             net at its flops
``3bfff8b``  hold margin 7 ps instead of 15 ps, derived below
============ ==============================================================

The gates' drive is chosen after the tree by swapping each gate through the
SLVT gates ICGx2 to ICGx5 and ICGx8DC on its own load and keeping the
smallest whose delay at SS is within 2 ps of the best. On these loads (up to
32 flops) that is the 8x gate for 200 gates and the 2x gate for the 2 gates
of one or two flops. The RTL wrapper still instantiates the
1x RVT gate; the flow replaces it, and the equivalence check of sign-off
proves the copies.

At ``aecb0d6`` sign-off's ``electrical`` check failed on 110 pins: the gate
copies kept the scan enable net of their original, a single net spread over
the bank, on which they read 1.07 ns of slew at SS. The flow keeps the scan
enable tree from repair, so ``a664fc9`` connects each gate to the tree's net
at one of its flops, once both are traced back through buffers to the same
source, and removes the two buffers that lost their loads.

After ``3bfff8b`` the latest sink is reached in four cells:

=============================== ======== ===============================
Stage at ``3bfff8b``            Delay    Cell
=============================== ======== ===============================
driver and wire to the root     18.9     BUFx2 on the port (constraints)
root                            28.0     BUFx16f_ASAP7_75t_SL, 5 loads
wire                            17.6
buffer                          30.6     BUFx12f_ASAP7_75t_SL, 6 loads
wire                            7.6
leaf                            30.5     BUFx12f_ASAP7_75t_SL, 5 gates
wire to the gate                10.0
clock gate copy                 24.6     ICGx8DC_ASAP7_75t_SL, 23 flops
wire to the flop                3.0
latest sink                     170.8
=============================== ======== ===============================

Trees tried
-----------

Each row was routed through the flow's stages from the same legal
placement. The rows without a commit were scratch runs, with the gate
copies' group size and span, the root and the gates' drive set through the
environment in a copy of the settings that was not committed; the
hand-built trees put a buffer at the centre of each group of leaves, level
by level, with the root beside the port.

============================================================= =========== ==========
Tree                                                          Latest      Spread
============================================================= =========== ==========
as released (``3eb17b1``)                                     262.2       34.0 ps
hold work back (``b0bd3e7``)                                  267.5       n/a
SLVT cells, builder as before (``6bdcb45``)                   208.6       32.6 ps
hand-built levels over copied gates and leaf buffers          204.6-228.2 47 to 78 ps
gate copies as leaves, root as built                          183.7-203.3 17 to 28 ps
gate copies as leaves, root folded (about 20 runs)            170.2-187.8 20 to 31 ps
same, gates at 5x or 4x instead of 8x                         184.3-199.0 28 to 59 ps
same, root net at twice the width and spacing                 170.4-175.8 20 to 24 ps
============================================================= =========== ==========

The builder's result moves by up to 10 ps with small changes that say
nothing about the tree itself, such as the group span or the two buffers
removed at ``a664fc9`` (170.2 ps at ``aecb0d6``, 179.1 ps at ``a664fc9``
with the same tree before routing, 170.8 ps at ``3bfff8b``). The settings
are those that gave the earliest sink in these runs.

Hold margin
-----------

The margin of the flow's hold repair must cover what its estimate gets
wrong against sign-off. On the routed layout of ``a664fc9`` we took the
flow's estimates again on the final netlist, with placement and with global
routing, and compared each endpoint with sign-off's routed hold at FF
(``signoff run signoff/ptm_bank.toml --only slack``, its
``timing/func/FF/sta.tsv``). Positive is an estimate above sign-off:

================================ ======= ======= ======= =======
Estimate less sign-off, ps       Ends    Mean    99%     Worst
================================ ======= ======= ======= =======
global route, all ends           9,843   -0.7    +5.3    +13.9
global route, estimate < 30 ps   3,292   +0.3    +3.0    +6.2
placement, estimate < 30 ps      3,450   -0.1    +3.1    +6.3
================================ ======= ======= ======= =======

The ends that lie far from the margin do not matter to repair. Among those
that the estimate puts under 30 ps, sign-off reads at most 6.3 ps less, so a
margin of 7 ps would have kept each of them at 0.7 ps or more in sign-off. On the layout
of ``3bfff8b``, repaired to 7 ps, the same comparison gave at most 5.7 ps
(global route) and 4.9 ps (placement) at the ends under 30 ps, and
sign-off's worst hold at FF was 10.7 ps, in both modes.

Hold buffers
------------

The last hold buffer of each chain drives:

========================== =========== ===========
Last buffer drives         ``3eb17b1`` ``3bfff8b``
========================== =========== ===========
scan input (SI)            1,394       37
SRAM inputs                328         206
other logic                286         20
flop data (D)              170         3
earlier in a chain         554         7
all                        2,732       273
========================== =========== ===========

The flow inserted 68 after the tree and 206 at global route at ``3bfff8b``
(2,220 and 512 at ``3eb17b1``), and 273 are left in the netlist. Three
quarters of them end at SRAM inputs, whose views ask for 50 ps of hold. The
SRAMs' branch was left as it was; at SS it clocks them at 138.0 to 142.4 ps,
against 149.2 to 170.8 ps at the registers. Their arrival at FF was not
traced.

Results
-------

=============================== =============== ===============
Figure                          ``3eb17b1``     ``3bfff8b``
=============================== =============== ===============
latest register sink, SS        262.2 ps        170.8 ps
registers, SS                   228.2 to 262.2  149.2 to 170.8
SRAM clock pins, SS             209.4 to 241.6  138.0 to 142.4
mean sink, SS                   246.2 ps        161.4 ps
mean arrival, SS                223.7 (179.3)   145.9 (122.2)
mean arrival, FF                121.3 (102.7)   95.1 (83.7)
hold buffers                    2,732           273
SLVT cells                      0               271 of 19,688 (1.38%)
=============================== =============== ===============

The own insertion check passed at 170.8 ps against the old 200 ps share,
and on the same layout after the merge of main (``abe4c2f``) against the
180 ps share that the specification now derives. The aim of this work was 170 ps, which this layout
misses by 0.8 ps; of the runs above only an uncommitted one between
``aecb0d6`` and ``a664fc9`` met it (169.2 ps, before the two buffers
without loads were removed).

Timing views
------------

The SS view's figures are averages over the pins (``lane_data``,
``rsp_data``, ``rq0_*`` and ``rq1_*``), each taken from the pin's first arc
at the first point of its table (no clock slew, the smallest load). Read so,
the released view gives the figures that record "Bank: clock tree, scan
order and hold buffers" lists for the walker's RTL and the tree before
(361.7, 303.1 and 202.3 ps), but 26.5 ps for the request setup, where that
record has 80.2 ps; we found no point of the tables that gives 80.2 ps, so
the request setup is compared by this reading alone.

=========================== =============== ===============
Figure of the SS view       ``3eb17b1``     ``3bfff8b``
=========================== =============== ===============
lane words, clock to output 361.7 ps        304.4 ps
responses, clock to output  303.1 ps        243.2 ps
requests, setup             26.5 ps         77.4 ps
view's clock tree path      202.3 ps        136.7 ps
=========================== =============== ===============

The outputs leave 57 to 60 ps earlier. The requests now ask 51 ps more
setup at the pin, because the bank's registers capture 66 ps earlier.
Measured from the view's clock tree path rather than from the pin, the lane
words leave 167.7 ps after it against 159.4 ps before, since the latest
sink came nearer the mean: a top that balanced its own registers against
the bank's sinks would see the outputs 8 ps later.

Sign-off
--------

The whole sign-off of ``3bfff8b`` (``signoff run signoff/ptm_bank.toml --out
build/signoff/ptm_bank -j 6``) passed 28 checks and failed only ``record``,
against the bank's row in ``runs/signoff.csv``: cell area 3,347.2
against 3,446.5 um2, power 36.25 against 35.37 mW and wire length 207,400
against 198,100 um. Run again with ``--record`` it gave::

    SIGNOFF PASS ptm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the bank's figures into ``runs/signoff.csv``. Equivalence and the
RTL check prove the 122 gate copies; DRC and LVS ran on the GDS with the
SLVT cells merged in.

=============================== ===============
Figure of sign-off              ``3bfff8b``
=============================== ===============
setup slack, SS                 +84.1 ps
hold slack, FF                  +10.7 ps
mean clock arrival SS/TT/FF     145.6 / 112.1 / 95.2 ps
clock skew                      18.7 ps
port register skew              9.2 ps
clock slew at TT                38.9 ps
power, workload at TT           36.25 mW (clock 1.74 mW)
static IR drop                  0.37% (2.59 mV)
=============================== ===============

At the bank level ``make own-checks`` passed all five of its checks: flat
timing (setup +72.0 ps at SS, hold +11.4 ps at FF), insertion (170.8 ps),
SLVT share (1.38%), reset and scan (four chains of 1,101 and 1,102 flops
shifted intact). ``make test-own-checks`` passed, each check failing on its
bad inputs.

The power rose by 0.87 mW over the released bank, which the SLVT clock cells'
leakage and the 8x gates' clock pins account for in part; it was not split
further.

Not checked
-----------

The top was not rebuilt on these views. Whether its route closes, what its
request paths make of the 51 ps, and where the banks' registers now stand
against the top's (43.9 ps after them at SS with the released views) are
open, as are the own checks at the top level. The 170 ps aim is missed by 0.8 ps,
well within the spread of the builder's placement, so another netlist or
placement may land on either side of it. The SRAM inputs' hold buffers and
the SRAMs' clock arrival at FF were not worked on, and the rise in power
was not split by cause.
