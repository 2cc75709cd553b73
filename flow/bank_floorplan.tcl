# ptm_bank floorplan: outline, macros, pins, taps and power grid

source flow/bank_settings.tcl
source flow/bank_common.tcl

set_thread_count $threads
read_layouts
read_libraries
read_verilog $netlist
link_design $design
read_constraints func
source $platform_dir/setRC.tcl

# Core size
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was frozen with the RTL, at the size that 53% utilization
# asked of the netlist then, so that the top's floorplan keeps its bank
# sites. Utilization counts as report_design_area does, taps included.
set tag_master [$db findMaster $tag_sram]
set age_master [$db findMaster $age_sram]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set age_height [microns [$age_master getHeight]]
set age_y [expr {ceil(($core_margin - 1e-6) / $macro_step_y) * $macro_step_y}]
set stack_top [expr {ceil(($age_y + $age_height) / $macro_step_y) * $macro_step_y + $tag_height}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc on_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Outline, rows, macros and taps.
# The tag SRAMs stand in a row along the east edge, way group 0 furthest
# west, each with its compare logic in the channel on its pin side. The age
# SRAMs stand below SRAMs 1 and 2, next to the victim logic.
proc lay_out_core {} {
    global die_size stack_top core_margin row_height site_width site platform_dir
    global tag_sram age_sram tag_width tag_height age_y macro_step_y sram_channel
    global tap_distance tap_cell macro_halo core_width core_height core_top
    lassign $die_size die_width die_height
    set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
    set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
    if {$core_height < $stack_top - $core_margin} {
        error "floorplan: a core $core_height um tall does not hold an age SRAM under a tag SRAM"
    }
    set core_right [expr {$core_margin + $core_width}]
    set core_top [expr {$core_margin + $core_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
        -core_area [list $core_margin $core_margin $core_right $core_top]
    source $platform_dir/openRoad/make_tracks.tcl

    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set tag_y [on_grid [expr {$core_top - $tag_height}] $macro_step_y]
    set tag_x {}
    set names [macros_of $tag_sram]
    set count [llength $names]
    foreach name $names {
        incr count -1
        set x [expr {$core_right - $tag_width - $count * ($tag_width + $sram_channel)}]
        set x [expr {$core_margin + [on_grid [expr {$x - $core_margin}] $site_width]}]
        lappend tag_x $x
        place_macro -macro_name $name -location [list $x $tag_y] -orientation R0 -exact
    }
    set names [macros_of $age_sram]
    foreach name $names x [lrange $tag_x 1 [llength $names]] {
        place_macro -macro_name $name -location [list $x $age_y] -orientation R0 -exact
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }

    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            lappend taps $inst
        }
    }
    return $taps
}

set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set taps [lay_out_core]
set cell_area [expr {$cell_area + [llength $taps] * $tap_area}]
puts [format "floorplan: cells %.1f um2 with scan flops and %d taps, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area [llength $taps] $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins
# Every signal pin lies on the west edge on M4, in groups from north to
# south: request buses, responses, clock, lane, reset and scan. Bits go
# from the most significant down.
set names [lmap bterm [$block getBTerms] {$bterm getName}]
set pins {}
foreach group $pin_groups {
    foreach port $group {
        set bits {}
        foreach name $names {
            if {$name eq $port || [string first "$port\[" $name] == 0} {
                lappend bits $name
            }
        }
        if {![llength $bits]} {
            error "pins: port $port not found"
        }
        lappend pins {*}[lsort -dictionary -decreasing $bits]
    }
    lappend pins {}
}
set pins [lrange $pins 0 end-1]
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
set placed [llength [lsearch -all -not -exact $pins {}]]
if {$placed != $signal_count} {
    error "pins: the groups name $placed of $signal_count signal ports"
}
set tracks [$block findTrackGrid [[$db getTech] findLayer $signal_pin_layer]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]
set slots [expr {[llength $pins] + ($pin_group_gap - 1) * ([llength $pin_groups] - 1)}]
set pitch [expr {floor(($core_height - 2.0) / $slots / $track_step) * $track_step}]
set y [expr {$track_origin + floor(($core_top - 1.0 - $track_origin) / $track_step) * $track_step}]
set pin_x [expr {[lindex $signal_pin_size 0] / 2}]
foreach pin $pins {
    if {$pin eq ""} {
        set y [expr {$y - ($pin_group_gap - 1) * $pitch}]
        continue
    }
    place_pin -pin_name $pin -layer $signal_pin_layer -location [list $pin_x $y] \
        -pin_size $signal_pin_size -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
puts [format "pins: %d on the west edge at a pitch of %.3f um" $placed $pitch]

# Power grid
source flow/bank_grid.tcl

# Checks
check_macros {R0}
check_supplies
report_design_area
save_stage floorplan
