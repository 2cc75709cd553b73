Top: the port budgets' reference in the flow's shift sessions
=============================================================

Every port budget of the top counts from one register's clock pin, the one
nearest the mean clock arrival (``-reference_pin``, as "Port budgets follow
the tree" in sign-off's timing help asks). In record "Top: the banks'
balance to the top at both corners" a scratch session on p1 found the
ingress skid register 86 ps after the reference in the shift mode and 56 ps
after it in the functional mode, and guessed that the flow's shift sessions
take another reference than sign-off. We traced it on the released layouts
of release 1.1 (commit ``3be690a``, ``build/coney_ptm/final.odb`` with the
flow's SPEF of each corner, the banks' and the PLL's views of the same
corner) and against sign-off's own run of that release.

Cause
-----

The flow's sessions take the same reference in both modes, but not
sign-off's. Every stage that repairs after the tree (``top_shift_hold.tcl``,
``top_route_eco.tcl``, ``top_finish.tcl`` and the others) reads the SDC
before any parasitics exist, and only then estimates or extracts. The SDC
picks its reference while it is read, so the registers are ranked on clock
latencies without wires. Read the flow's way on the final layout, both
modes took ``u_head.u_ingress.gen_link[0].stage_flit_q[33]`` (a register
of the ingress stage gate), which on the routed wires at FF stands 9.7 ps
(functional) and 9.8 ps (shift) earlier than sign-off's reference
``u_head.u_response.gen_bank[0].u_buffer.entry_data[4]``. Sign-off reads its
SPEF first. On the stages' own databases the flow's pick differs again
(``u_head.u_credit.gen_bank[0].credit_q[3]`` on ``cts.odb`` for the shift
hold stage, ``stage_flit_q[33]`` on ``route_func.odb`` for the shift ECO),
since each is ranked without wires. With the flow's SPEF read ahead of the
SDC, the layout tool picks a skid register at the mean
(``skid_flit_q[83]``), and with sign-off's SPEF it picks sign-off's
register. With two corners and the wires read, the pick also lands at the
mean (``u_head.u_response.gen_bank[2].u_buffer.arrival_data[38]``, 0.6 ps
from it at FF), so the corners are not the cause.

The step from 56 to 86 ps between the modes is not a change of reference.
Hold at an input compares the reference's early arrival with the capture
register's late one, and no clock reconvergence credit is given between a
reference pin and the capture pin (0.0 ps in both timers' reports). In the
shift mode the clock first crosses the ``scan_clk`` port, its input buffer,
two BUFx2 slew buffers and the bypass mux, 130.8 ps early and 166.3 ps late
at FF, so the derates open about 28 ps more between early and late than on
the PLL's path. Sign-off sees this too: its hold slack at the same skid
input is 20.8 ps lower in the shift mode than in the functional mode.

The layout tool also times the bypass mux's arc from ``scan_clk`` slower
than sign-off, on the same SPEF: 50.1 ps late against 43.8 ps. That adds
about 8 ps in the shift mode only.

Figures
-------

Clock arrival at FF in the flow's reading of the final layout (two corners,
SDC before the SPEF, ``runs/scripts/top_port_reference.tcl``), in ps:

================================================ ============= =============
Clock pin, early and late                        Functional    Shift
================================================ ============= =============
flow's reference, ``stage_flit_q[33]``           307.8, 353.4  410.8, 484.6
sign-off's reference, ``entry_data[4]``          317.5, 365.0  420.6, 496.3
skid register ``gen_link[0].skid_flit_q[42]``    313.3, 360.6  416.4, 491.8
skid late less flow's reference early            52.8          81.0
skid late less sign-off's reference early        43.1          71.2
================================================ ============= =============

Hold slack at FF from ``in0_flit[42]`` to ``gen_link[0].skid_flit_q[42]``,
the worst skid input at sign-off, in ps. Every row but the last is the
layout tool on the final layout at one corner or two:

=============================================== ========== ========== =========
Reading                                         Functional Shift      Reference
=============================================== ========== ========== =========
flow's way: SS and FF, SDC first, flow's SPEF   35.8       7.7        stage_flit_q[33]
FF, SPEF first, flow's SPEF                     43.8       15.7       skid_flit_q[83]
FF, SPEF first, sign-off's SPEF                 45.4       18.1       entry_data[4]
sign-off (``timing/*/FF/sta.tsv``)              47.0       26.2       entry_data[4]
=============================================== ========== ========== =========

So of the 18.5 ps by which the flow's shift reading is tighter than
sign-off's on this input, about 8 ps is the reference, 2.4 ps the
extraction and 8.1 ps the timer's mux delay.

The shift hold stage (``cts.def`` against ``cts_shift.def``,
``runs/scripts/top_hold_buffers.py``) added 817 buffers. 567 of them extend
the input chains of 185 ports:

============== ===== =======
Ports          Ports Buffers
============== ===== =======
``in0_flit``   87    271
``in1_flit``   88    269
``in0_valid``  1     3
``in1_valid``  1     5
``eg_ready``   1     3
``scan_in``    7     16
============== ===== =======

The shift ECO (``layout_route_shift.log``) added 62 more and resized 15
cells, and its worst hold miss was ``lane2_credit`` (-29.0 ps at FF). On the
final layout, over the endpoints that these 185 ports reach at FF
(``runs/scripts/top_port_hold_compare.py``)::

    func: 364 endpoints; flow worst 34.8 ps, sign-off worst 41.5 ps; sign-off less flow: median 10.3, range -1.4 to 19.2 ps
    shift: 433 endpoints; flow worst 5.7 ps, sign-off worst 20.7 ps; sign-off less flow: median 17.7, range 5.9 to 26.5 ps

Since the flow repairs shift hold to its own zero, these inputs carry some
18 ps (median) of hold delay at FF that sign-off does not ask for, one to
two buffers each. That is an estimate from the final layout. The stage
itself worked on ``cts.odb`` with placement estimates and another reference,
and was not replayed.

Scripts
-------

From the repository root, with the environment of the top's stages
(``TOP_ENV`` in ``flow/top.mk``) and the layout tool as the flow calls it
(``lay_out`` in the tools' make include):

* ``top_port_reference.tcl`` with ``MODE=func`` or ``shift``,
  ``CORNERS="ss ff"`` and ``ORDER=sdc_first`` for the flow's way, or
  ``CORNERS=ff ORDER=spef_first`` (and ``SPEF_FF`` set to sign-off's
  ``parasitics/FF.spef`` for the third row), ``OUT`` a scratch folder and
  ``PORT_LIST`` the port list below. It prints the ``RESULT`` lines and
  writes the hold reports.
* ``python3 runs/scripts/top_hold_buffers.py build/coney_ptm/cts.def
  build/coney_ptm/cts_shift.def OUT/ports.tsv`` before that.
* ``python3 runs/scripts/top_port_hold_compare.py OUT/ports.tsv
  build/signoff/coney_ptm/timing OUT`` after both modes.

What was not checked
--------------------

* The stages' own sessions were not replayed, only their reference read on
  ``cts.odb`` and ``route_func.odb``. How many of the 567 buffers sign-off
  would have spared is not counted.
* The mux delay was compared on one arc. Why the two timers differ there
  was not traced.
* Setup was not looked at. The final functional pass repairs functional
  setup after the shift ECO.

Next job on the top
-------------------

* In every stage after the tree, estimate or extract the parasitics first and
  read the SDC after them (in ``top_shift_hold.tcl``: ``estimate_parasitics
  -placement`` ahead of ``read_sdc``; in ``top_route_eco.tcl`` and
  ``top_finish.tcl``: ``extract_parasitics`` ahead of ``read_sdc``), as
  sign-off does. The flow then picks near the mean that sign-off picks.
* Keep the shift mode's extra 20 to 28 ps at the inputs. It is real at
  sign-off. A stronger buffer in place of the input buffer and the two BUFx2
  on ``scan_clk`` would shorten the path ahead of the mux and narrow it.
* Allow for the layout tool's slower mux arc (about 8 ps at FF) in the shift
  hold margin, or time the shift stage's inputs against sign-off's figure.
