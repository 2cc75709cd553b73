# coney_ptm, scan shift mode (times in ps, capacitance in fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name ref_clk -period 20000 [get_ports ref_clk]
set_clock_uncertainty -setup 40 [get_clocks {scan_clk ref_clk}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk ref_clk}]
# scan_clk and ref_clk have no phase relation. The PLL's view has an arc
# from ref_clk to lock, but test_mode masks the lock in this mode, so no
# path joins the two clocks.

# Mode
# The bypass mux passes scan_clk to the core, and the PLL lock is ignored.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and strobes the chains with 4000 ps of its own at the
# scan ports, and holds them 0 ps. The functional ports are quiet in a
# shift but keep the same budget, so that no endpoint is left unconstrained.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$shift -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# Functional ports
set data_inputs [get_ports {in0_valid in0_flit[*] in1_valid in1_flit[*] eg_ready lane*_credit}]
set data_outputs [get_ports {in0_ready in1_ready eg_valid eg_data[*] lane*_valid lane*_data[*] lane_reset}]
set_input_delay {*}$shift -max 4000 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_output_delay {*}$shift -max 4000 $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

# Reset and PLL
# rst_n asserts the core reset asynchronously, as in the functional mode;
# the PLL lock is masked by test_mode.
# As there, its delay counts from the ideal clock edge.
set_input_delay -clock scan_clk 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Each bank releases rst_n with its own synchronizer; the assertion is bounded.
set_max_delay 1176 -ignore_clock_latency -to [get_pins {u_bank*/rst_n}]
set_false_path -hold -to [get_pins {u_bank*/rst_n}]
# pll_mult is a static strap timed on ref_clk, as in the functional mode.
set_input_delay -clock ref_clk -max 2000 [get_ports {pll_mult[*]}]
set_input_delay -clock ref_clk -min 0 [get_ports {pll_mult[*]}]
