# coney_ptm global and detailed routing on M1 to M7, with repair at global route

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
read_corner_views $repair_corners
read_db $build_dir/cts_shift.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set reports $build_dir/reports
file mkdir $reports

proc report_corners {stage} {
  global repair_corners
  foreach corner $repair_corners {
    puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner]]
  }
}

# Global route
# M8 and M9 carry only the supply. A congested route stops the stage and
# leaves its database for inspection.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The stretch of spine beside each bank row must carry the row's 570 pins
# out to the channel or strip at either end. Unhindered, the router also ran
# the buses of the other rows through it, up to 750 wires at its ends, while
# M7 over the bank columns stayed nearly empty; so the middle of each
# stretch, which its own row's responses cross, counts for less.
set banks [instances_of $bank_master]
for {set row 0} {$row < $bank_rows} {incr row} {
  set west [[lindex $banks [expr {2 * $row}]] getBBox]
  set east [[lindex $banks [expr {2 * $row + 1}]] getBBox]
  set bottom [dbu_to_um [$west yMin]]
  set height [dbu_to_um [$west dy]]
  set middle [list [dbu_to_um [$west xMax]] [expr {$bottom + [lindex $spine_middle 0] * $height}] \
    [dbu_to_um [$east xMin]] [expr {$bottom + [lindex $spine_middle 1] * $height}]]
  foreach layer $spine_vertical_layers {
    set_global_routing_region_adjustment $middle -layer $layer -adjustment $spine_adjustment
  }
}

# The mouth under row 0, where the spine meets the first channel, carries
# the head's traffic to the three rows below and row 0's lanes into their
# registers. Global routing filled it to some 130% of what detailed routing
# can take, which left 50 to 90 violations there; so the mouth counts for
# less on the lower layers, and M7 in the spine beside row 0 counts for
# less too, which sends the through traffic onto M7 over the banks. Doing
# the same at every mouth sent so much over the banks that M7 there filled.
set row0 [[lindex $banks 0] getBBox]
set row0_bottom [dbu_to_um [$row0 yMin]]
set row0_top [dbu_to_um [$row0 yMax]]
set spine_x0 [dbu_to_um [$row0 xMax]]
set spine_x1 [dbu_to_um [[[lindex $banks 1] getBBox] xMin]]
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_region_adjustment [list $spine_x0 [expr {$row0_bottom - $mouth_depth}] \
    $spine_x1 $row0_bottom] -layer $layer -adjustment $mouth_adjustment
}
set_global_routing_region_adjustment [list $spine_x0 [expr {$row0_bottom + 1.5}] $spine_x1 \
  [expr {$row0_top - 2.0}]] -layer M7 -adjustment $row0_spine_m7_adjustment

if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose} message]} {
  write_db $build_dir/route_congested.odb
  error "route: global route failed ($message), see $reports/route_congestion.rpt"
}
puts "route: global route done"
estimate_parasitics -global_routing
report_corners global_route

# Repair on global routes
# The clock tree stays as built and balanced. repair_design is left out
# here: on global routes it buffered some 38,000 nets against switching
# neighbours, which no limit asks for, and added 52,000 buffers.
global_route -start_incremental
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $bank_hold_margin}] [get_pins u_bank*/clk]
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin
set_clock_uncertainty -hold $sdc_hold_uncertainty [get_pins u_bank*/clk]
detailed_placement
global_route -end_incremental
check_placement
global_connect
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_route_hold.rpt

# Gate to detailed routing
# Detailed routing is worth its time only when global routing closes
# timing nearly, so a larger miss stops here with the database saved.
set worst_setup [worst_slack -max]
if {$worst_setup < $route_gate_setup_slack || [worst_slack -min] < $route_gate_hold_slack} {
  write_db $build_dir/route_global.odb
  error [format "route: no detailed route at setup WNS %.1f ps, hold WNS %.1f ps" \
    $worst_setup [worst_slack -min]]
}

# Detailed route
# The layout tool's own options of detailed routing come from its hook.
write_db $build_dir/route_global.odb
lassign [split $signal_layers -] route_bottom_layer route_top_layer
source $::env(DETAILED_ROUTE_OPTIONS)
detailed_route {*}$detailed_route_options -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
# A further call goes on from the wires that are there, on the tracks and
# without new starts, while the count does not rise.
for {set call 2} {$violations > 0 && $call <= $route_calls} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  set before $violations
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after detailed routing call $call"
  if {$violations > $before} break
}
report_wire_length -summary
report_design_area

# The database and DEF are written before extraction, which drops the
# router's patches. Violations up to the settings' count are left to the
# repair stages and the finish stage, whose first calls, in new sessions
# from the saved wires and before the constraints are read, closed the last
# one where the calls here had stopped at one.
if {$violations > $route_violations_passed} {
  write_db $build_dir/route_failed.odb
  error "route: $violations routing violations, see $reports/route_drc.rpt"
}
if {$violations > 0} {
  puts "route: $violations violations left to the ECO stage"
}
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net -dont_require_terminals
}
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners route
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
