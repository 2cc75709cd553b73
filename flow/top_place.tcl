# coney_ptm legal placement: bank pin and port buffers, repair at the slow corner, checks

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
read_views
read_db $build_dir/scan_stitch.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The regions and the soft blockages of the channels served global placement
# alone: repair buffers may stand anywhere but in the keep-outs and on the
# clock tree's rows, and they would join the group of the net they drive,
# which would pull them back into its region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# Mouths of the spine
# The spine's wires turn into each channel at its top edge, under the bank
# corners, where the repair's buffers also gathered; routing closed there
# with no room to spare. The top rows of each mouth are kept free of cells,
# around the taps and end caps, which stay.
set banks [instances_of $bank_master]
set spine_x0 [dbu_to_um [[[lindex $banks 0] getBBox] xMax]]
set spine_x1 [dbu_to_um [[[lindex $banks 1] getBBox] xMin]]
set mouths {}
for {set row 1} {$row < $bank_rows} {incr row} {
  set channel_top [dbu_to_um [[[lindex $banks [expr {2 * $row - 2}]] getBBox] yMin]]
  lappend mouths [list [expr {$spine_x0 - $mouth_margin}] [expr {$channel_top - $mouth_free_depth}] \
    [expr {$spine_x1 + $mouth_margin}] $channel_top]
}
# The head strip's bottom rows, where the spine enters it
set head_bottom [dbu_to_um [[[lindex $banks 0] getBBox] yMax]]
lappend mouths [list [expr {$spine_x0 - $mouth_margin}] $head_bottom [expr {$spine_x1 + $mouth_margin}] \
  [expr {$head_bottom + $mouth_free_depth}]]
puts "place: [block_free_sites $mouths] blockages at the spine's mouths"

# Repair
# The layout tool's own settings come first; its database keeps them for
# the later stages.
source $::env(LAYOUT_SETTINGS)

# Every port gets a buffer. Case analysis would hide test_mode and scan_clk
# from the buffering and from the slew repair, although both cross the die
# (scan_clk is the core clock in shift mode), so it is lifted here. The nets
# between the ports and their buffers are kept as they are, or setup repair
# takes some buffers out again.
unset_case_analysis [get_ports {test_mode scan_clk}]
buffer_ports -inputs -outputs
set_dont_touch [get_nets -of_objects [get_ports *]]

# scan_en has its own tree from the stitching, with its root buffer at the
# port. Under case analysis the layout tool gives a constant net neither
# wires in its estimate nor a transition at its driver, so the tree's slews
# read low or not at all, while sign-off times them in full. The case
# analysis is lifted for the repair, and the wires estimated again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# The tree is kept as it is from here on: setup repair takes the buffers of
# a constant net out and rebuilds the net without regard to slew.
proc enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set buffers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $buffers $nets]
}
lassign [enable_tree] enable_buffers enable_nets
set_dont_touch [get_cells [lmap inst $enable_buffers {$inst getName}]]
set_dont_touch [get_nets [lmap net $enable_nets {$net getName}]]
set_case_analysis 0 [get_ports {test_mode scan_clk scan_en}]
repair_timing -setup -setup_margin $place_setup_margin

# Legalization
detailed_placement
check_placement
global_connect

# Placed timing, with ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/place_hold.rpt
puts [format "timing place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Scan enable tree on the legal placement, with its case analysis lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
lassign [enable_tree] enable_buffers enable_nets
set worst_slew 0.0
set worst_pin ""
foreach net $enable_nets {
  foreach iterm [$net getITerms] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_scan_en.rpt
puts [format "scan enable: %d buffers, worst slew %.1f ps at %s (at most %.1f ps)" \
  [llength $enable_buffers] $worst_slew $worst_pin $scan_en_slew_target]
if {$worst_slew > $scan_en_slew_target} {
  error "scan enable: worst slew [format %.1f $worst_slew] ps at $worst_pin, over $scan_en_slew_target ps"
}
set_case_analysis 0 [get_ports scan_en]
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
