# Settings of the ptm_bank layout flow, by stage

# Inputs
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BANK_BUILD)
set netlist $::env(BANK_NETLIST)
set design ptm_bank
set sdc_files [dict create func constraints/ptm_bank.func.sdc shift constraints/ptm_bank.shift.sdc]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set tag_sram fakeram_256x128
set age_sram fakeregfile_128x64
set macro_lefs [lmap macro [list $tag_sram $age_sram] {string cat $platform_dir/lef/$macro.lef}]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/$tag_sram.lib $platform_dir/lib/NLDM/$age_sram.lib
# SLVT is kept for the clock tree, which names its cells itself.
set dont_use {DFFHQx4_* DFFL* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_* *_ASAP7_75t_SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set threads $::env(THREADS)

# Corners
# Each corner reads RVT, LVT and SLVT with the SRAM views, which are typical
# only and serve every corner. Repair after the tree sees the slow and the fast
# corner together; a timing view is written with one corner alone.
set corner_libs [dict create]
foreach {corner kit_corner} {ss SS tt TT ff FF} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
        }
    }
    lappend libs $platform_dir/lib/NLDM/$tag_sram.lib $platform_dir/lib/NLDM/$age_sram.lib
    dict set corner_libs $corner $libs
}
set repair_corners {ss ff}

# Floorplan
# The outline was sized for the scan netlist and its taps at 53% utilization
# (every flop counted as its scan twin) and frozen with the RTL, and the
# limits hold it as a goal on die area. The floorplan check holds the
# utilization it now gives within its band.
set utilization 0.53
set die_size {146.61 121.50}
set core_margin 0.54
set site_width 0.054
set row_height 0.27
# Macro origins on a 2.16 um step put the SRAMs' M4 pins on M4 tracks.
set macro_step_y 2.16
# Channels of 203 sites put the west edges of the age SRAMs 18 nm east of
# an M5 track at the present core width. With 10.8 um, an M5 track ran
# 12 nm inside the pins of the second age SRAM, whose pins are the densest,
# and the router left over 300 violations there.
set sram_channel 10.962
set macro_halo 1.08
set tap_distance 25

# Pins
set signal_pin_layer M4
set signal_pin_size {0.24 0.024}
set pin_group_gap 4
set pin_groups {
    {rq0_valid rq0_data}
    {rq1_valid rq1_data}
    {rq_release rsp_credit rsp_valid rsp_data init_done}
    {clk}
    {lane_credit lane_valid lane_data}
    {rst_n test_mode scan_en scan_in scan_out}
}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m5_strap_offset 1.08
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set m6_strap_offset 1.504
set supply_pin_layer M6

# Scan
set scan_chains 4
set scan_strip_height 4.32
set scan_en_fanout 24
set scan_en_buffer BUFx4f_ASAP7_75t_R
# Above the leaves a buffer drives buffers spread over the bank, whose wire
# counts for more than their pins.
set scan_en_upper_fanout 6
# Worst scan enable slew on placement's wire estimate; sign-off allows 320 ps
# at SS on routed wires.
set scan_en_slew_target 240

# Placement
set place_density 0.55
set place_seed 1

# Legalization and repair
set repair_setup_margin 0

# Clock tree
# Clock wires are estimated on M5, which has about a third of the resistance
# that the platform assumes for clocks. The slew aim at the registers holds
# at the slow corner, where the tree is built; the sign-off limit of 60 ps
# holds at the typical corner. The tree gets no skew limit: with one, the
# builder balanced by another level of buffers.
#
# Every clock cell is SLVT, about 1.4% of the bank's cells. Each clock gate
# is copied for every group of up to 32 of its flops within 30 um and drives
# them directly. While the tree is built every gate is the 8x gate; after it,
# each takes the smallest SLVT gate within 2 ps of the 8x gate's delay on its
# load. The 8x gate's clock pin loads 5.9 fF against 2.2 fF of the 5x gate,
# but trees built on 5x gates came out 5 to 15 ps later. Groups of 24 to 40
# flops within 22 to 35 um gave a latest register sink of 170 to 188 ps at
# SS on the routed bank, a spread of the builder's placement rather than a
# trend; the values below gave the earliest.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_root_drive BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gates {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set clock_gate_fanout 32
set clock_gate_span 30
set clock_gate_delay_slack 2
set clock_max_slew 60
set sram_clock_root_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer_offset 2.0
set sram_clock_row_span 20
# Repeaters every 50 to 100 um clocked the far tag SRAMs 24 to 40 ps later at
# SS than one long wire to the row driver: the cells cost more than the wire
# saved. This distance leaves the present bank without repeaters.
set sram_clock_repeater_distance 200

# Repair after the tree
# The hold margin covers the flow's hold estimate against sign-off's routed
# hold at FF. On the layout of a664fc9, with both estimates taken again on
# the final netlist, sign-off read at most 6.2 ps less than the global-route
# estimate, and 6.3 ps less than the placement estimate, at every end that
# they put under 30 ps (3.0 ps at the 99th percentile). 7 ps covers that;
# the former 15 ps padded ends that met hold already.
set cts_setup_margin 20
set hold_margin 7

# Routing
# Detailed routing starts only from global routes whose worst setup slack at
# the slow corner is above the gate value.
set global_route_adjustment 0.25
set route_setup_margin 10
set route_gate_setup_slack -20
# Further detailed routing calls, each from the wires of the last, while the
# count of violations falls
set route_calls 5

# Finish
# Each threshold voltage has its own fillers, which continue its implant.
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [list $tap_cell {*}$fill_cells]
