# ptm_bank legal placement, placed timing at the slow corner, and the checks

source flow/bank_settings.tcl
source flow/bank_common.tcl

open_stage scan_stitch
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair
# Ports get buffers; the scan enable has its own tree from the stitching.
# Under case analysis a constant net has no transition and no wire in the
# estimate, so its slews read low or not at all while sign-off times them in
# full: the case analysis is lifted for the repair, and the tree is then
# kept, since setup repair would take a constant net's buffers out again.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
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
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $repair_setup_margin

# Legalization
detailed_placement
check_placement -verbose
global_connect

# Placed timing
# The clocks are ideal, as no tree is built yet.
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/legalize_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/legalize_hold.rpt
puts "timing func: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_worst_paths $reports/legalize_worst_paths.tsv 20
report_design_area

# Scan enable tree on the legal placement, with its case analysis lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
foreach net $enable_nets {
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts [format "scan enable: %d buffers, worst slew %.1f ps at %s (at most %.1f ps)" \
    [llength $enable_buffers] $worst_slew $worst_pin $scan_en_slew_target]
if {$worst_slew > $scan_en_slew_target} {
    error [format "scan enable: worst slew %.1f ps at %s, over %.1f ps" $worst_slew $worst_pin $scan_en_slew_target]
}
set_case_analysis 0 [get_ports scan_en]

# Threshold voltages
# SLVT must stay under a quarter of the cells; the flow reads no SLVT library.
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
puts "cells by threshold voltage: [join [lmap {vt count} $vt_counts {string cat $vt " " $count}] {, }]"

# Checks
check_macros {R0}
check_supplies
check_constraints func $reports/legalize_constraints_func.txt

write_verilog -remove_cells [list $tap_cell] $build_dir/legalize.v
save_stage legalize
