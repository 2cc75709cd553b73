# Settings of the coney_ptm layout flow, by stage

# Inputs
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set top_netlist $::env(TOP_NETLIST)
set bank_lef $::env(BANK_LEF)
set bank_lib $::env(BANK_LIB)
set pll_lef $::env(PLL_LEF)
set pll_lib $::env(PLL_LIB)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
# The kit's Liberty of each group, by its date; the fast corner has a later
# SIMPLE file beside it, which the flow and sign-off leave alone.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $lib_dates {
    set lib $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    lappend slow_libs [expr {[file exists $lib] ? $lib : "$lib.gz"}]
  }
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
set bank_master ptm_bank
set pll_master ptm_pll
set bank_rows 4
set spine_width 12.0
set channel_height 12.0
set head_height 50.0
# Between the rows and the north and south edges: two rows (0.54 um, a whole
# number of M2 pitches, so that the rows keep their tracks and orientation).
# With the rows at the edges, the rails and the cells of the outer rows
# stood 27 nm past the die.
set die_edge_margin 0.54
set south_height 10.0
set pll_keepout 10.0
set bank_halo 1.0

# Routing layers
set signal_layers M1-M7
set clock_layers M6-M7

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_distance 4
set pin_strap_clearance 0.3
set pin_sides {
  north {in0_* in1_* eg_* ref_clk}
  south {lane*}
  west {scan_* test_mode pll_mult* rst_n}
}

# Power grid
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 12.0
set m9_strap_width 1.6
set m9_strap_pitch 12.0
# Rows of the spine's ends in the strips above and below the banks within
# this distance of the banks' edge lose their via stacks, as do all in the
# channels, but for those on the two straps over the spine's own rows.
# With every strap's stacks kept beyond 4 um, global routing overflowed at
# the spine's mouth under row 0; without any the ground at the spine's ends
# drops 20 mV. The head's mouth keeps none within its depth.
set stack_clearance 100.0
set head_mouth_depth 4.0

# Power estimate
# Each bank takes the plan's SRAM figures (4 x 3 + 2 x 1.5 mW) and about
# 10 mW of logic until its own power run exists.
set supply_voltage 0.63
set bank_power_estimate 0.025
set pll_power 0.004
set ir_drop_share 1.5

# Scan
# Eight chains of the top's own flops on scan_in[7:0] and scan_out[7:0]. The
# reset synchronizer has no scan twin and stays out of them.
set scan_chains 8
set bank_scan_chains 4
set south_scan_ports {scan_in[6] scan_out[7]}
set synchronizer_pattern {(rst|reset|lock)_sync}
set scan_strip_height 5.4
# Scan enable tree: local groups of at most 24 loads within 28 um (half
# perimeter) on one side of the spine, then groups of 10 up to one root in
# each strip, and a repeater every 80 um on longer ways or at the ends of a
# bank row that a way runs past. On the tree that failed, the estimate at
# placement read 310.6 ps where sign-off read 343.4 ps (10.6% more), so the
# tree's worst slew at placement is held to 200 ps against the 320 ps limit.
set scan_en_fanout 24
set scan_en_span 28.0
set scan_en_buffer BUFx4f_ASAP7_75t_R
set scan_en_branch_fanout 10
set scan_en_branch_buffer BUFx8_ASAP7_75t_R
set scan_en_repeater BUFx8_ASAP7_75t_R
set scan_en_repeater_step 80.0
set scan_en_slew_target 200.0

# Placement
# Repair keeps to RVT and LVT: SLVT is left to the clock trunk, within the
# 25% limit on SLVT cells.
set place_density 0.45
set gate_depth 3
set lane_register_span 24.0
set lane_register_gap 6.0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set place_setup_margin 20
set mouth_margin 1.5
set mouth_free_depth 2.0
set threads $::env(THREADS)

# Trial clock tree
set clock_buffer_distance 12.0
set trunk_repeater BUFx16f_ASAP7_75t_SL
set trunk_repeater_spacing 100.0
set tap_buffer BUFx12f_ASAP7_75t_SL

# Routing
set spine_vertical_layers {M1 M3 M5 M7}
set spine_middle {0.5 0.8}
set spine_adjustment 0.5
set mouth_depth 3.5
set mouth_adjustment 0.4
set row0_spine_m7_adjustment 0.7
set route_calls 8
# Violations that the route stage leaves to the repair and finish stages, and
# those that the finish stage leaves for sign-off's routing and DRC checks to
# judge. With the walker's bank the top does not route clean (record "Top:
# routing with the walker's bank"), and the layout is written with what is
# left so that sign-off reports it; the top is then not signed off.
set route_violations_passed 50
# Rounds of the finish stage that route again the nets of violations left
set finish_reroute_rounds 3
# The finish stage reads its parasitics back from the SPEF files, whose
# rounding moves a slack by a few hundredths of a ps
set finish_slack_tolerance 0.1
set routing_violations_left 50
# Detailed routing starts only from global routes whose worst setup slack
# at the slow and fast corners is above the gate value.
set route_congestion_iterations 100
# Setup that the repairs keep from the global routes on: release 1.2 had
# 56.9 ps at SS at sign-off, and hold buffers on the link inputs, which
# also carry the critical setup paths, would otherwise spend it.
set route_setup_margin 60
set route_gate_setup_slack -30

# Corners of repair after the tree
set repair_corners {ss ff}

# Clock tree
# The register trees, chains and clock gates are SLVT like the banks'
# trees. On the routed wires a group gets SLVT chain stages while they
# bring it nearer the banks' registers at both corners, and the trim then
# takes it the rest of the way by LVT or RVT.
set register_root_offset 2.0
# The head group's root and chain stand clear of the head mouth, where the
# spine's wires enter the head strip and most routing violations were.
set head_root_offset 8.0
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate ICGx2_ASAP7_75t_SL
set clock_max_slew 60
# Insertion from the PLL output to any register, the banks' own included, at SS
set insertion_limit 595.0
set chain_buffer BUFx4_ASAP7_75t_SL
# Sizes that the clock step tries for each chain stage on the routed wires
set chain_stage_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Most chain stages that the clock step adds to one group; the head group
# took three
set chain_stage_limit 8
# Wire of a chain stage before its nets are routed, and the gap after the
# banks' registers at which a routed group gives its last stage back (what
# the balance allows at SS, since the trim can only add delay)
set chain_stage_wire_allowance 1.0
set stage_return_gap 10.0
# Insertion margin, and what the balance may leave between each group and
# the banks' registers at each corner
set insertion_margin 20.0
set balance_allowed {ss 10.0 ff 15.0}
# A clock gate whose latest register stands this much after the banks'
# registers takes a larger size, if that brings the register at least the
# gain sooner
set gate_trim_allowance 40.0
set gate_size_gain 5.0
set clock_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set balance_tolerance 5.0
# A group's root hangs only where its input slew, on placement estimates, stays
# within this. The head group on the H-tree's root, 290 um away, read 129 ps
# here and 443 ps at sign-off in release 1.1. With the trunk's repeaters
# every 100 um it reads 86 ps on the last of them and 97 ps on row 0's tap,
# and 221 ps or more on the H-tree's root and beyond.
set group_input_slew 110.0
set balance_stage_gap 20.0
set balance_passes 3
set group_root_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}

# Repair after the tree
# Hold is repaired only on the routed wires, after the clock step, in each
# mode. The shift pass keeps more in hand, since the final functional pass
# then mends setup on the link inputs by sizing their cells up, which took
# 5.8 ps of shift hold in one build.
set cts_setup_margin 20
set eco_hold_margins {func 5 shift 10 final 5}
# Shift paths whose hold at FF stands under this after the shift pass keep
# their cells through the final functional pass
set shift_hold_guard 20.0

# Finish
# Each threshold voltage has its own fillers, which continue its implant.
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [list $tap_cell {*}$fill_cells]
set spef_corners {ss tt ff}
