# Worst setup and hold paths of one mode at one corner, all levels linked

source [file join [file dirname [info script]] timing_design.tcl]

proc finite {value} {
    expr {$value ni {INF -INF} && [string is double -strict $value]}
}

# Clock gates held open
# Once a conditional arc of a clock gate evaluates to 1 under the case
# analysis, OpenSTA disables the gate's unconditional CLK to GCLK arc, which
# is the only one with a rising edge. A gate held open by SE or ENA = 1 then
# passes only the falling edge, and every register behind it goes unclocked.
# We set the held pins alone to don't care: the gate then times on all of its
# arcs, as in the functional mode, while scan_en stays constant on the flops.
# A gate held shut by constants is left alone, as its registers never clock.
set gates [get_cells -quiet -hierarchical -filter is_clock_gate]
set held_pins {}
set held_gates 0
foreach gate $gates {
    set held 0
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held_pins $pin
            set held 1
        }
    }
    incr held_gates $held
}
set freed 0
if {$free_open_gates && [llength $held_pins]} {
    # Each freed pin differs from the constant of its net (warning 1521), as
    # intended. The queries above have propagated the constraints' own
    # constants with their warnings shown, so only these are suppressed.
    set_logic_dc $held_pins
    suppress_msg 1521
    sta::pin_sim_logic_value [lindex $held_pins 0]
    unsuppress_msg 1521
    set freed [llength $held_pins]
}
puts "flat_timing: clock gates [llength $gates] held open $held_gates enables freed $freed"

# Worst paths
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "flat_timing: $check none"
        continue
    }
    set path [lindex $paths 0]
    puts [format "flat_timing: %s %.2f %s" $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $side -group_path_count 5 -digits 1 > $report_dir/$check.rpt
}

# Register census
# A register is clocked when its active edge arrives at its clock pin, at
# both the early and the late corner of the analysis, and timed when a
# setup, hold, recovery or removal check on another of its inputs has a slack.
set registers 0
set clocked 0
set timed 0
set unclocked {}
set untimed {}
set scan_inputs {}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {![dict exists $register_edges $master]} {
        continue
    }
    incr registers
    set edge [dict get $register_edges $master]
    set name [get_full_name $cell]

    set scan_in [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
    if {$scan_in ne ""} {
        set in_block [expr {![llength $block_paths]}]
        foreach block $block_paths {
            if {[string first "$block/" $name] == 0} {
                set in_block 1
            }
        }
        if {$in_block} {
            lappend scan_inputs $scan_in
        }
    }

    set has_clock 0
    foreach pin [get_pins -of_objects $cell -filter is_register_clock] {
        if {[llength [get_property $pin clocks]]
            && [finite [get_property $pin arrival_max_$edge]]
            && [finite [get_property $pin arrival_min_$edge]]} {
            set has_clock 1
        }
    }
    if {!$has_clock} {
        lappend unclocked $name
        continue
    }
    incr clocked
    set has_check 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"] {
        if {[finite [get_property $pin slack_max]] || [finite [get_property $pin slack_min]]} {
            set has_check 1
            break
        }
    }
    if {$has_check} {
        incr timed
    } else {
        lappend untimed $name
    }
}
puts "flat_timing: registers $registers clocked $clocked timed $timed"
foreach {kind names} [list unclocked $unclocked untimed $untimed] {
    set handle [open $report_dir/$kind.txt w]
    puts $handle [join $names "\n"]
    close $handle
    foreach name [lrange $names 0 9] {
        puts "flat_timing: $kind $name"
    }
}

# Scan inputs of the blocks' flops
set paths {}
if {[llength $scan_inputs]} {
    set paths [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1 -sort_by_slack]
}
if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "flat_timing: scan-input hold %.2f %s of %d" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [llength $scan_inputs]]
    report_checks -path_delay min -to $scan_inputs -group_path_count 5 -digits 1 > $report_dir/scan_in_hold.rpt
} else {
    puts "flat_timing: scan-input hold none"
}
