Hand-off SDCs evaluated on the routed layout
============================================

The hand-off SDCs were copies of the project's constraints, which source
the sign-off command's procedure file to find the register that the port
budgets count from. Chip integration has no such file. ``make handoff`` now
evaluates each level's constraints of each mode in OpenROAD on the hand-off
netlist, views and parasitics at SS, TT and FF, writes them back with
``write_sdc``, and reads each result back in OpenSTA at each corner
(Coney-PTM hand-off views, section "Constraints").

The run used the routed bank of the main build, whose stamps matched the
sources of ``8aceb70`` so that no layout stage ran again. At ``2172aae``,
``make -j2 handoff-sdc-ptm_bank build/handoff/timing/ptm_bank/summary.txt``
wrote both SDCs, evaluated each of them once more to the same commands, read
them back in six sessions and timed the bank alone on them in 1 minute 58
seconds. ``make test-handoff-sdc`` then passed the three good files and
failed each of the ten broken copies, in under a minute. Lines of the read-back at
SS::

    readback: ptm_bank.func.sdc: clocks clk_core, 167 inputs and 114 outputs with delays, 1 clock inputs, 2 inputs held by case analysis
    readback: 1124 port delays count from u_counters.g_tag[7].miss_stored[15]$_SDFF_PP0_/CLK
    readback: ptm_bank.shift.sdc: clocks scan_clk, 167 inputs and 114 outputs with delays, 1 clock inputs, 2 inputs held by case analysis
    readback: 1124 port delays count from u_compare.compare_valid$_SDFF_PP0_/CLK

The first version evaluated the constraints in the layout tool on its final
database. Its shift SDC named ``u_counters.g_tag[7].miss_stored[15]``, a
register behind a clock gate, which OpenSTA reaches with no rising edge
while ``scan_en`` is held high. That file read in OpenSTA without a warning,
but no port path and not the bounded ``rst_n`` assertion were timed, and
the worst setup slack at SS read +8,911.7 ps. The read-back now fails on it::

    readback: FAIL: scan_clk does not reach the reference pin u_counters.g_tag[7].miss_stored[15]$_SDFF_PP0_/CLK at its rise edge

OpenROAD propagates clocks as OpenSTA does, so the register it chose in
shift mode, ``u_compare.compare_valid``, is clocked there. In the
functional mode both tools chose the same register.

The flat timing of the bank alone on its own constraints, before on the
project's files (the procedure chooses the register in each session of one
corner) and now on the hand-off files (one register for every corner):

====== ====== ================= ================= ================ ================
Mode   Corner Setup before, ps  Setup now, ps     Hold before, ps  Hold now, ps
====== ====== ================= ================= ================ ================
func   SS     +66.7             +65.9             +29.4            +28.7
func   TT     +208.9            +207.1            +22.7            +22.7
func   FF     +259.2            +259.3            +12.4            +12.4
shift  SS     +138.1            +136.9            +46.1            +46.1
shift  TT     +218.4            +218.4            +27.1            +27.1
shift  FF     +262.4            +261.6            +14.4            +14.4
====== ====== ================= ================= ================ ================

Not checked: the top's hand-off SDCs were not written, because the top
layout of the main build has no parasitics (its finish stage stopped at 47
layout faults), and ``make test-handoff-checks`` did not run for the same
reason. The SDCs were read in OpenSTA alone, not in another sign-off timer.
In shift mode OpenSTA leaves 4,105 of the bank's endpoints unconstrained
with the hand-off SDC (4,114 with the clock and the case analysis alone),
the registers behind clock gates having no rising clock edge there, so the
project's own flat timing of that mode leaves them out as well.
