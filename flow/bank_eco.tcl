# ptm_bank functional ECO on the released routed database

source flow/bank_settings.tcl
source flow/bank_common.tcl

# The released route.odb is the start: final.odb is the same database with
# fill, which the finish stage lays again over the whole core.
set start_db $::env(ECO_START)
set cones_file $::env(ECO_CONES)
set prefix $::env(ECO_NAME)_

# Corners
set_thread_count $threads
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use
read_db $start_db
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

proc corner_slacks {stage} {
    global repair_corners
    set slacks {}
    foreach corner $repair_corners {
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        puts [format "timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $hold]
        dict set slacks $corner [list $setup $hold]
    }
    return $slacks
}

# Timing of the released layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks_before [corner_slacks released]

# Masters and wiring of the released layout, to tell what changed
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    return $shape
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_shape $net]
}

proc is_state {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loaded {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Changed registers
source $cones_file
if {$eco_cone_source ne $netlist} {
    error "eco: the cones come from $eco_cone_source, not from $netlist"
}
set registers {}
foreach entry $eco_registers {
    lassign $entry name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name is not in the database"
    }
    if {![is_state $inst] || [$inst findITerm D] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        error "eco: $name ([[$inst getMaster] getName]) is no scan flop with a D pin"
    }
    lappend registers $inst
}

# Old cones in the database, back to registers, macros and ports
set old_cone {}
set pending [lmap inst $registers {[$inst findITerm D] getNet}]
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_state $driver]} continue
    if {[lsearch -exact $old_cone $driver] < 0} {
        lappend old_cone $driver
        foreach iterm [signal_iterms $driver INPUT] {
            lappend pending [$iterm getNet]
        }
    }
}
set old_cone_names [lmap inst $old_cone {$inst getName}]
puts "eco: old cones hold [llength $old_cone] cells"

# Slack at the changed registers
set register_pins [get_pins [lmap inst $registers {string cat [$inst getName] /D}]]
proc register_slacks {stage} {
    global repair_corners register_pins
    set slacks {}
    foreach corner $repair_corners {
        set worst {}
        foreach kind {max min} {
            set ends [find_timing_paths -to $register_pins -path_delay $kind -scenes $corner -sort_by_slack]
            lappend worst [get_property [lindex $ends 0] slack]
        }
        puts [format "timing %s %s at the changed registers: setup %.1f ps, hold %.1f ps" $stage $corner {*}$worst]
        dict set slacks $corner $worst
    }
    return $slacks
}
set register_slacks_before [register_slacks released]

# Leaves
# Each leaf of the new cones is the database net on the same register, macro
# or port pin. The new netlist's gates read the flops' QN, which the scan
# flops have as well; a pin that the database lacks stops the stage.
set leaf_nets [dict create]
set touched [dict create]
foreach leaf $eco_leaves {
    lassign $leaf net kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            error "eco: leaf $net: no input port $name in the database"
        }
        set target [$bterm getNet]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: leaf $net: no $kind $name in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            error "eco: leaf $net: [[$inst getMaster] getName] $name has no output $pin"
        }
        if {$kind eq "register" && ![is_state $inst]} {
            error "eco: leaf $net: $name is no register in the database"
        }
        if {$kind eq "macro" && ![[$inst getMaster] isBlock]} {
            error "eco: leaf $net: $name is no macro in the database"
        }
        set target [$iterm getNet]
        if {$target eq "NULL"} {
            set target [output_net $inst $pin ${prefix}leaf_[dict size $leaf_nets]]
            puts "eco: leaf $net: $name/$pin drove nothing and gets net [$target getName]"
        }
    }
    dict set leaf_nets $net $target
    dict set touched [$target getName] 1
}
puts "eco: [dict size $leaf_nets] leaves resolved"

# The router follows the edits from here on.
global_route -start_incremental

# New cones
set cone_nets [dict create]
set new_cells {}
foreach gate $eco_gates {
    lassign $gate name master connections
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master for $name"
    }
    set new_name $prefix[string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]
    if {[$block findInst $new_name] ne "NULL"} {
        error "eco: $new_name is already in the database"
    }
    if {[$cell findMTerm CLK] ne "NULL" || [$cell isBlock]} {
        error "eco: $name ($master) is a register, clock cell or macro, which the ECO must not add"
    }
    set inst [odb::dbInst_create $block $cell $new_name]
    lappend new_cells $inst
    foreach {pin direction net kind} $connections {
        if {$kind eq "leaf"} {
            set target [dict get $leaf_nets $net]
        } elseif {[dict exists $cone_nets $net]} {
            set target [dict get $cone_nets $net]
        } else {
            if {[$block findNet $net] ne "NULL"} {
                error "eco: net $net is already in the database"
            }
            set target [odb::dbNet_create $block $net]
            dict set cone_nets $net $target
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $target
        dict set touched [$target getName] 1
    }
}
puts "eco: [llength $new_cells] cells and [dict size $cone_nets] nets created"

# Register inputs
# SI and SE stay; only the functional input D moves to the new cone.
set old_d_nets {}
foreach entry $eco_registers inst $registers {
    lassign $entry name net kind
    if {$kind eq "leaf"} {
        set target [dict get $leaf_nets $net]
    } else {
        set target [dict get $cone_nets $net]
    }
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        lappend old_d_nets $old
        dict set touched [$old getName] 1
        $d disconnect
    }
    $d connect $target
}

# Sweep
# Cells of the old cones that now drive nothing go, and so do the cells
# behind them, until every cell left is loaded. Registers, clock gates,
# macros, taps and untouchable cells stay.
# Handles of destroyed nets are kept as text only, never called again.
set removed [dict create]
set destroyed_nets [dict create]
set pending $old_d_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $destroyed_nets $net]} continue
    if {[net_loaded $net]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [lsearch -exact $new_cells $driver] < 0 && ![is_state $driver] &&
        ![$driver isDoNotTouch] && [$driver getPlacementStatus] ni {LOCKED FIRM COVER}} {
        set dead 1
        foreach iterm [signal_iterms $driver OUTPUT] {
            set output [$iterm getNet]
            if {$output ne "NULL" && [net_loaded $output]} {
                set dead 0
            }
        }
        if {$dead} {
            foreach iterm [concat [signal_iterms $driver INPUT] [signal_iterms $driver OUTPUT]] {
                set other [$iterm getNet]
                if {$other eq "NULL"} continue
                dict set touched [$other getName] 1
                $iterm disconnect
                lappend pending $other
            }
            dict lappend removed [[$driver getMaster] getName] [$driver getName]
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set destroyed_nets $net 1
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set removed_count 0
dict for {master names} $removed {
    incr removed_count [llength $names]
}
puts "eco: $removed_count cells and [dict size $destroyed_nets] nets removed"
set kept {}
foreach name $old_cone_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend kept $name
    set loaded 0
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_loaded $net]} {
            set loaded 1
        }
    }
    if {!$loaded} {
        puts "eco: warning: $name of the old cones stays, and drives nothing"
    }
}
puts "eco: [llength $kept] cells of the old cones stay, since other logic reads them"

# Placement
# Each new cell starts at the mean of the pins it joins, taken over the
# leaves' drivers, the registers and the other new cells, and is then
# legalized with every other cell held. An inverter or buffer on a leaf
# stands beside the leaf's driver instead. In the new netlist such a cell
# also serves logic that the database builds from other cells, and out in
# the cone it hung a long wire on the leaf: in a trial of this stage on the
# released bank without it, select_set's QN nets grew from about 5 to 40 um,
# and an unchanged path to u_compare lost 44 ps of setup at SS.
proc inst_centre_dbu {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors [dict create]
set partners [dict create]
set pinned [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set partners $name {}
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
        set driver [net_driver $net]
        if {[$net getName] ni [dict keys $cone_nets] && $driver ne "NULL"} {
            dict set pinned $name [inst_centre_dbu $driver]
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[lsearch -exact $new_cells $peer] >= 0} {
                dict lappend partners $name $peer
            } elseif {[$net getName] ni [dict keys $cone_nets] && ![$other isOutputSignal]} {
                # A leaf net's other loads say nothing of where the cone stands.
                continue
            } else {
                dict lappend anchors $name [inst_centre_dbu $peer]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict lappend anchors $name [list [$box xCenter] [$box yCenter]]
        }
    }
}
set everything {}
dict for {name points} $anchors {
    lappend everything {*}$points
}
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set spot [dict create]
foreach inst $new_cells {
    set points [dict get $anchors [$inst getName]]
    dict set spot [$inst getName] [mean_point [expr {[llength $points] ? $points : $everything}]]
}
set spot [dict merge $spot $pinned]
for {set round 0} {$round < 30} {incr round} {
    set next $pinned
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $pinned $name]} continue
        set points [dict get $anchors $name]
        foreach peer [dict get $partners $name] {
            lappend points [dict get $spot [$peer getName]]
        }
        dict set next $name [mean_point [expr {[llength $points] ? $points : $everything}]]
    }
    set spot $next
}
foreach inst $new_cells {
    lassign [dict get $spot [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
foreach inst $new_cells {
    lassign [dict get $spot [$inst getName]] x y
    lassign [inst_centre_dbu $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized, at most %.2f um from their start" [microns [expr {round($moved)}]]]

# Incremental routing
# Every net whose pins changed loses its wires and is routed again.
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: touched net $name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets routed again"

lassign [split $signal_layers -] route_bottom_layer route_top_layer
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
for {set call 2} {$violations > 0 && $call <= $route_calls} {incr call} {
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    set before $violations
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after detailed routing call $call"
    if {$violations >= $before} break
}

# Timing on the routed change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slacks_routed [corner_slacks routed]

# Repair
# Only where the change has cost setup or hold below the margins does the
# layout tool's routed repair (ROUTED_REPAIR) run: it may resize or buffer
# cells outside the new cones too.
set eco_setup_margin 10
set eco_hold_margin 0
set repaired 0
foreach corner $repair_corners {
    lassign [dict get $slacks_routed $corner] setup hold
    if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
        set repaired 1
    }
}
if {$repaired} {
    source $::env(ROUTED_REPAIR)
    set violations [detailed_route_num_drvs]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
set slacks_after [corner_slacks eco]
set register_slacks_after [register_slacks eco]

# Checks
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set wiring [check_wiring]
puts "eco: $violations routing violations, $antennas antenna violations, $wiring wiring faults"
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    write_db $build_dir/route_failed.odb
    error "eco: the routed change is not clean, see $reports/eco_route_drc.rpt"
}
check_placement -verbose
check_macros {R0}
check_supplies
report_design_area

# Cells added, removed and resized against the released layout
set added [dict create]
set resized [dict create]
set now [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name 1
    if {![dict exists $masters_before $name]} {
        dict lappend added $master $name
    } elseif {[dict get $masters_before $name] ne $master} {
        dict lappend resized "[dict get $masters_before $name] -> $master" $name
    }
}
set gone [dict create]
dict for {name master} $masters_before {
    if {![dict exists $now $name]} {
        dict lappend gone $master $name
    }
}

# Nets that the router or the repair changed besides those the stage tore up
set neighbours {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [wire_shape $net] ne [dict get $wires_before $name]} {
        lappend neighbours $name
    }
}
set neighbours [lsort $neighbours]
puts "eco: [llength $neighbours] other nets changed their wiring"

# The database is written before the last extraction's patches are dropped.
save_stage route

# ECO report
proc count_lines {channel title table} {
    set total 0
    dict for {key names} $table {
        incr total [llength $names]
    }
    puts $channel "$title: $total"
    foreach key [lsort [dict keys $table]] {
        puts $channel [format "  %-44s %4d" $key [llength [dict get $table $key]]]
    }
}
set channel [open $reports/eco.rpt w]
puts $channel "ECO $::env(ECO_NAME) on $start_db"
puts $channel "Changed registers: [llength $registers]"
puts $channel "Old cones: [llength $old_cone] cells in the database, [llength $kept] of them kept for other loads"
puts $channel "New cones: [llength $new_cells] cells, [dict size $leaf_nets] leaves, from $netlist"
count_lines $channel "Cells added" $added
count_lines $channel "Cells removed" $gone
count_lines $channel "Cells resized" $resized
puts $channel "Routed repair: [expr {$repaired ? "run" : "not needed"}]"
puts $channel "Nets removed with their drivers: [dict size $destroyed_nets]"
puts $channel "Nets routed again: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  $name"
}
puts $channel "Other nets whose wiring the router changed: [llength $neighbours]"
foreach name $neighbours {
    puts $channel "  $name"
}
puts $channel "Timing (ps, extracted)                 setup      hold"
foreach {stage slacks} [list "released, WNS" $slacks_before "after the ECO, WNS" $slacks_after \
        "released, changed registers" $register_slacks_before "after the ECO, changed registers" $register_slacks_after] {
    foreach corner $repair_corners {
        lassign [dict get $slacks $corner] setup hold
        puts $channel [format "  %-32s %-3s %8.1f %8.1f" $stage $corner $setup $hold]
    }
}
close $channel

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
