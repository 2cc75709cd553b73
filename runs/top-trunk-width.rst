Top: the clock trunk's wide rule
================================

The clock stage (``flow/top_cts.tcl``) builds the trunk from the bypass mux
to the H-tree and its nodes by hand, creates a rule of twice the least
width and spacing (``create_ndr -name clock_trunk -width *2 -spacing *2``)
and assigns it to the five nets it has just made: ``clock_trunk_0_out``,
``clock_trunk_1_out``, ``clock_tree_root_out``, ``clock_tree_node0_out``
and ``clock_tree_node1_out``. The tree builder gives its own nets rules of
the least width and twice the spacing (``CTS_NDR_0`` on 211 nets,
``CTS_NDR_1`` on 34). In record "Top: the banks' balance to the top at
both corners" the trunk came out of routing at the least width and partly
on M1 to M5. We read why in the released layout of release 1.1 (commit
``3be690a``, ``build/coney_ptm/final.odb``, the same in ``route.odb``).

Cause
-----

All five nets still carry the rule, so neither the order of the stages nor
a net made after the assignment lost it. The rule asks for widths that the
kit does not allow. The technology LEF gives M2 to M7 a table of legal
widths (``LEF58_WIDTHTABLE``): 0.018, 0.09 and up on M2 and M3, 0.024, 0.12
and up on M4 and M5, 0.032, 0.16 and up on M6 and M7. Twice the least width
(36, 48 and 64 nm) is in none of them. The router then draws those pieces
at the least width, marks them as taper and drops the rule's spacing as
well, and its log says so at every detailed routing call. M1 has no width
table, so there the rule's 36 nm stands. Of the 456 wire paths of the five
nets, only 8 are opened with the rule. The DEF agrees: every trunk piece on
M2 to M7 is written ``TAPER`` (786.0 um on M7), and only M1 keeps the rule
(30.1 um).

The runs on M1 to M5 lie in the spine, beside the bank rows (x 150.5 to
155.5 um), on ``clock_trunk_1_out`` (y 245 to 384 um) and
``clock_tree_root_out`` (y 111 to 192 um), where the spine's vertical
tracks are on M1, M3, M5 and M7. The global route's guides of these nets
hold M1 to M5 only as pin access, under 2 um a layer for both nets, so the
detailed router took those runs off its guides. They were there at the
first detailed routing (``route.odb``), before the ECO stages.

Figures
-------

Routed shapes of the five trunk nets, by layer, from the database's wires
(``runs/scripts/top_trunk_wires.tcl``). Runs are pieces at least twice as
long as wide. Patches and pin shapes add under 1 um a layer.

===== ============== ============ =====================
Layer Least width,   Rule width,  Rule width asked
      um of runs     um of runs
===== ============== ============ =====================
M1    0.2            30.2         36 nm (least 18)
M2    1.3            0            36 nm, not in table
M3    75.2           0            36 nm, not in table
M4    1.4            0            48 nm, not in table
M5    102.6          0            48 nm, not in table
M6    170.2          0            64 nm, not in table
M7    787.5          0            64 nm, not in table
===== ============== ============ =====================

By net, the runs below M6 (um):

======================== ===== ===== ===== ======== ========
Net                      M1    M3    M5    M6       M7
======================== ===== ===== ===== ======== ========
``clock_trunk_0_out``    0     0.1   0.1   115.5    160.5
``clock_trunk_1_out``    20.8  62.8  47.6  38.3     169.1
``clock_tree_root_out``  9.4   12.3  54.8  2.3      190.9
``clock_tree_node0_out`` 0.1   0     0.1   12.9     133.6
``clock_tree_node1_out`` 0     0     0     1.1      133.4
======================== ===== ===== ===== ======== ========

The rules as the database holds them (width and spacing, nm):
``clock_trunk`` M1 to M3 36/36, M4 and M5 48/48, M6 and M7 64/64;
``CTS_NDR_0`` and ``CTS_NDR_1`` M1 to M3 18/36, M4 and M5 24/48, M6 and M7
32/64. The tree builder's rules keep the least width, which every table
holds, and 5,071 of their 8,512 paths (``CTS_NDR_0``) open with the rule.

To repeat: from the repository root, ``DB=build/coney_ptm/final.odb
OUT=FILE`` and the layout tool as the flow calls it (``lay_out`` in the
tools' make include) on ``runs/scripts/top_trunk_wires.tcl``.

What was not checked
--------------------

* Whether the tree builder's rules keep their doubled spacing was not
  measured. Only widths were read.
* The trunk's delay at a legal width was not timed, and no route was run.
* The gcell capacity of the spine on M7 was not read, so why the router
  left the guides for M1 to M5 there is inferred from where the runs lie.

Next job on the top
-------------------

* Give the trunk a width that the tables hold, by layer: 0.16 um on M6 and
  M7 (five times the least, the next legal width), with the spacing the
  wider wire needs, or keep the least width and only double the spacing.
  Then rebalance the groups on the routed trunk, since the trial and the
  clock stage estimate it on M5 (``set_wire_rc -clock -layer M5``).
* Keep the trunk on M6 and M7 in the spine: a 0.16 um wire there needs room
  that the straps and the spine's other routes leave, so check the spine's
  M7 capacity before routing, and see that the detailed router keeps the
  trunk on its guides (the runs on M1 to M5 were off them).
