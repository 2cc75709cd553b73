# coney_ptm repair of the routed layout in one mode, on extracted parasitics

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

# A session times one mode, so each mode has a stage: the functional mode
# first, then the shift mode on its result.
set mode $::env(TOP_ECO_MODE)
set inputs [dict create func route.odb shift route_func.odb]
set constraints [dict create func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)]

set_thread_count $threads
read_corner_views $repair_corners
read_db $build_dir/[dict get $inputs $mode]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
lassign [split $signal_layers -] route_bottom_layer route_top_layer
set reports $build_dir/reports
source $::env(DETAILED_ROUTE_OPTIONS)
proc route_again {file} {
  global route_bottom_layer route_top_layer detailed_route_options
  detailed_route {*}$detailed_route_options -output_drc $file -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  return [detailed_route_num_drvs]
}

# Violations left by the stage before are routed first, from its wires and
# before the constraints are read. A few may stay: sign-off's routing check
# judges the final layout.
set violations [route_again $reports/eco_${mode}_route_drc.rpt]
puts "eco $mode: $violations routing violations before the repair"
if {$violations > $route_violations_passed} {
  write_db $build_dir/route_${mode}_failed.odb
  error "eco $mode: $violations routing violations, see $reports/eco_${mode}_route_drc.rpt"
}

set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  global repair_corners mode
  foreach corner $repair_corners {
    puts [format "timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners routed

# Repair
# On the routed wires sign-off found hold misses of up to 24 ps at FF on
# the banks' inputs, which the repair on global routes had given 35 ps in
# hand, and one net's slew 2 ps over its limit. The layout tool's own
# routed repair (ROUTED_REPAIR) mends hold, slew and setup on the routed
# wires, routes the changes and takes back a round that does not gain.
set eco_hold_margin 5
set eco_setup_margin 10
source $::env(ROUTED_REPAIR)

# The repair routes its changes. A few violations that it leaves are for
# the next stage's first call, and the database is written before
# extraction, which drops the router's patches.
set violations [detailed_route_num_drvs]
puts "eco $mode: $violations routing violations after the repair"
if {$violations > $route_violations_passed} {
  write_db $build_dir/route_${mode}_failed.odb
  error "eco $mode: $violations routing violations after the repair"
}
write_db $build_dir/route_$mode.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners repaired
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_${mode}_hold.rpt
