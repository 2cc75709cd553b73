# coney_ptm, functional mode (times in ps, capacitance in fF)

# Clocks
# The core clock starts at the PLL output, a pin of the PLL black box.
create_clock -name clk_core -period 1176 [get_pins u_pll/clk_out]
create_clock -name ref_clk -period 20000 [get_ports ref_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk_core ref_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core ref_clk}]
# clk_core, ref_clk and scan_clk have no phase relation. The PLL's view
# has an arc from ref_clk to lock, and the lock asserts the core reset, so
# a path joins ref_clk to clk_core. It is bounded under Reset and PLL below,
# and declaring the clocks asynchronous would remove that bound.

# Mode
# The bypass mux passes the PLL output, and the PLL lock takes part in reset.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock low outside a scan test.
set_case_analysis 0 [get_ports scan_clk]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views inside the banks are typical only, so their own delays take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# The PLL's reference-side figures are estimates of the analog team's, so
# they take 10% as a view of one corner would.
set pll_cells [get_lib_cells */ptm_pll]
set_timing_derate -early 0.90 -cell_delay $pll_cells
set_timing_derate -late 1.10 -cell_delay $pll_cells

# Port budgets
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Mesh links
set link_inputs [get_ports {in0_valid in0_flit[*] in1_valid in1_flit[*] eg_ready}]
set link_outputs [get_ports {in0_ready in1_ready eg_valid eg_data[*]}]
set_input_delay {*}$core -max 470 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 470 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Result lanes
# lane_reset leaves with the lanes and takes their budget.
set lane_inputs [get_ports lane*_credit]
set lane_outputs [get_ports {lane*_valid lane*_data[*] lane_reset}]
set_input_delay {*}$core -max 530 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 530 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Scan chains
# The chains carry data only in a shift, from a tester at 100 MHz. They are
# timed on the core clock with 100 ps outside, so that no chain end is left
# unconstrained, while a bank's chain end may cross half the die to its port.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Reset and PLL
# rst_n and the PLL lock assert the core reset asynchronously, and every
# synchronizer releases it on its own clock. Their assertion must reach every
# synchronizer and every gated handshake output within one core period, so
# that no port offers or takes a transfer a cycle into reset; there is no
# hold relation to any clock.
# The pin's edge bears no relation to the tree, so its delay counts from the
# ideal clock edge and not from the registers' mean arrival.
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The lock leaves the PLL on a reference edge (its view's arc from ref_clk),
# asynchronous to clk_core, and only asserts the reset of the top and of
# every bank: bounded like rst_n from the PLL's reference pin, with no hold
# relation.
set_max_delay 1176 -ignore_clock_latency -from [get_pins u_pll/ref_clk]
set_false_path -hold -from [get_pins u_pll/ref_clk]
# pll_mult is a static strap from the fuse controller; the PLL samples it on
# the reference clock, whose view checks it, so it is timed on ref_clk.
set_input_delay -clock ref_clk -max 2000 [get_ports {pll_mult[*]}]
set_input_delay -clock ref_clk -min 0 [get_ports {pll_mult[*]}]
