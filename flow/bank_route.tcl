# ptm_bank global and detailed routing on M2 to M6, with repair at global route

source flow/bank_settings.tcl
source flow/bank_common.tcl

# Corners
set_thread_count $threads
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints func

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
# M7 and above belong to the top. A congested route stops the stage and
# leaves its database for inspection.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt} message]} {
    write_db $build_dir/route_congested.odb
    error "route: global route failed ($message), see $reports/route_congestion.rpt"
}
puts "route: global route without overflow"
estimate_parasitics -global_routing
report_corners global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_route_hold.rpt
report_worst_paths $reports/global_route_worst_paths.tsv 20

# Antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so any repair here uses metal bridges.
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
}
puts "route: $antennas antenna violations on global routes"

# Gate to detailed routing
# Detailed routing is worth its time only when global routing closes
# timing nearly, so a larger miss stops here with the database saved.
set worst_setup [worst_slack -max]
if {$worst_setup < $route_gate_setup_slack || [worst_slack -min] < 0 || $antennas > 0} {
    write_db $build_dir/route_global.odb
    error [format "route: no detailed route at setup WNS %.1f ps, hold WNS %.1f ps, %d antenna violations" \
        $worst_setup [worst_slack -min] $antennas]
}

# Detailed route
lassign [split $signal_layers -] route_bottom_layer route_top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
# A further call goes on from the wires that are there, while the count falls.
for {set call 2} {$violations > 0 && $call <= $route_calls} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    set before $violations
    set violations [detailed_route_num_drvs]
    puts "route: $violations violations after detailed routing call $call"
    if {$violations >= $before} break
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations violations, $antennas antenna violations after detailed routing"
report_wire_length -summary
report_design_area

# The database and DEF are written before extraction, which drops the
# router's patches.
if {$violations > 0 || $antennas > 0} {
    write_db $build_dir/route_failed.odb
    error "route: $violations routing and $antennas antenna violations, see $reports/route_drc.rpt"
}
check_macros {R0}
check_supplies
save_stage route

# Routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners route
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_worst_paths $reports/route_worst_paths.tsv 20
