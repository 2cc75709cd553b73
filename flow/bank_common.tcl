# Steps shared by the stages of the ptm_bank layout flow

proc read_libraries {} {
    global slow_libs dont_use
    foreach lib $slow_libs {
        read_liberty $lib
    }
    set_dont_use $dont_use
}

proc read_layouts {} {
    global tech_lef cell_lefs macro_lefs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
}

# A stage starts from the database of the stage before it.
proc open_stage {name} {
    global build_dir platform_dir threads
    set_thread_count $threads
    read_libraries
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# Constraints are read with queries that fail when they find nothing, so a
# name that matches no object stops the flow instead of dropping a constraint.
proc read_constraints {mode} {
    global sdc_files
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$options -quiet $pattern]]} {
                        error "constraints: QUERY $pattern matches nothing"
                    }
                }
            }
            return [::loose_QUERY {*}$args]
        }]
    }
    try {
        read_sdc [dict get $sdc_files $mode]
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Every endpoint timed, every register clocked, no loop.
proc check_constraints {mode report} {
    check_setup -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "constraints: check_setup in mode $mode is not clean, see $report"
    }
    puts "constraints: check_setup in mode $mode clean"
}

# Every macro fixed inside the core, on the site grid, in its planned
# orientation and apart from the others.
proc check_macros {allowed_orients} {
    global site_width row_height
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        lappend faults "no macro found"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [[$inst getBBox] getBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        set column [expr {([microns $x] - [microns [$core xMin]]) / $site_width}]
        set row [expr {([microns $y] - [microns [$core yMin]]) / $row_height}]
        if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
            lappend faults "$name is off the site grid"
        }
        if {[$inst getOrient] ni $allowed_orients} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        foreach other $macros {
            if {$other ne $inst && [[[$other getBBox] getBox] overlaps $box]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance on its net, and both nets whole.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$faults < 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        error "supplies: $faults supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected"
}

# Centre of an instance in microns
proc centre {inst} {
    set box [[$inst getBBox] getBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The scan twin of a flop (DFFHQNxN becomes SDFHxN), or nothing.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# The worst setup paths of the mode in force, one line each: slack, start,
# end, logic depth and the cells on the way.
proc report_worst_paths {file count} {
    set channel [open $file w]
    puts $channel "slack_ps\tdepth\tstart\tend\tcells"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [$pin instance]
            set inst [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![llength $cells] || [lindex $cells end 0] ne $inst} {
                lappend cells [list $inst $master]
            }
        }
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set logic [lrange $cells [expr {[get_property $start is_port] ? 0 : 1}] \
            [expr {[get_property $end is_port] ? "end" : "end-1"}]]
        puts $channel [format "%.1f\t%d\t%s\t%s\t%s" [get_property $path_end slack] [llength $logic] \
            [get_full_name $start] [get_full_name $end] \
            [join [lmap cell $logic {lindex $cell 1}] " "]]
    }
    close $channel
}
