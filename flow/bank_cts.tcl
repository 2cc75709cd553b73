# ptm_bank clock tree, and timing repair at the slow and fast corners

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
read_db $build_dir/legalize.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, behind its
# deepest branches. They get a branch of their own instead, taken off at
# the clock port, so they are clocked no later than the registers: their
# inputs then need less hold padding and their read paths gain time.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
if {![llength $sram_clock_pins]} {
    error "clock: no SRAM clock pin on [$clock_net getName]"
}

# Register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew
report_cts -out_file $build_dir/reports/cts.rpt

# SRAM branch
# A root buffer beside the clock port drives one buffer at each SRAM's
# clock pins, which load 25 fF each.
proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_net [clock_buffer clock_sram_root $sram_clock_root_buffer \
    [expr {[microns [$port_box xMax]] + $sram_clock_buffer_offset}] [microns [$port_box yMin]] $clock_net]
set by_macro [dict create]
foreach iterm $sram_clock_pins {
    dict lappend by_macro [$iterm getInst] $iterm
}
dict for {macro iterms} $by_macro {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set name "clock_sram_[string map {. _} [$macro getName]]"
    set net [clock_buffer $name $sram_clock_buffer \
        [expr {[microns $x] - $sram_clock_buffer_offset}] [microns $y] $branch_net]
    foreach iterm $iterms {
        $iterm connect $net
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins on [dict size $by_macro] branch buffers"
global_connect
detailed_placement
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# Constraints on the built tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
report_clock_latency -digits 1 > $reports/cts_latency.rpt
foreach corner $repair_corners {
    puts [format "clock %s: mean arrival %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# Repair
# Setup and hold together at both corners; the SRAM inputs need hold
# buffers at every corner.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Timing after repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
foreach corner $repair_corners {
    puts [format "timing func %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}
report_clock_skew -digits 1
report_worst_paths $reports/cts_worst_paths.tsv 20
report_design_area

# Checks
check_macros {R0}
check_supplies
check_constraints func $reports/cts_constraints_func.txt
save_stage cts
