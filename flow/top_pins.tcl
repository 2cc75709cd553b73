# coney_ptm pins: links north, lanes south, scan and straps west

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_lef $pll_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $bank_lib
read_liberty $pll_lib
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [dbu_to_um [$die xMax]]
set die_height [dbu_to_um [$die yMax]]
set pll [lindex [instances_of $pll_master] 0]
set pll_box [$pll getBBox]
set keepout_west [expr {[dbu_to_um [$pll_box xMin]] - $pll_keepout}]
set head_bottom 0.0
foreach bank [instances_of $bank_master] {
  set head_bottom [expr {max($head_bottom, [dbu_to_um [[$bank getBBox] yMax]])}]
}

# Every port must belong to one side
set side_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sides {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend sides $side
        break
      }
    }
  }
  if {[llength $sides] != 1} {
    error "port $name matches the pin sides [list $sides], not exactly one"
  }
  dict lappend side_of [lindex $sides 0] $name
}

# North: ingress and egress links, west of the PLL keep-out
set north [lsearch -all -inline -not -exact [dict get $side_of north] ref_clk]
set_io_pin_constraint -pin_names $north -region top:2-[expr {$keepout_west - 2}]

# South: each lane in its own eighth of the edge, on the side of its bank,
# so that no lane crosses the spine. The west banks' lanes run from the west
# edge inwards (lane 0, 2, 4, 6) and the east banks' from the spine outwards
# (lane 7, 5, 3, 1): the lanes of the far rows take the outer stretches, and
# none crosses another on its way south.
set lane_count 8
set stretch [expr {$die_width / $lane_count}]
set lane_order {0 2 4 6 7 5 3 1}
foreach lane $lane_order {
  set slot [lsearch $lane_order $lane]
  set names [lsearch -all -inline -glob [dict get $side_of south] lane${lane}_*]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$slot * $stretch + 1}]-[expr {($slot + 1) * $stretch - 1}]
}
set_io_pin_constraint -pin_names lane_reset -region bottom:*

# West: a bank's scan ports face the gap just south of its row (the channel,
# or the south strip for the last row), since the bank's scan pins sit at its
# south end and the chains are timed on the core clock in the functional
# mode too. From the head strip, the path to the last row took 700 ps. The
# top's own chains, the scan clock and enable, test mode, straps and reset
# stand beside the head strip, but for the south ends of two chains.
set west [dict get $side_of west]
set banks [instances_of $bank_master]
foreach bank $banks {
  set row [expr {[instance_index $bank] / 2}]
  set names {}
  for {set chain 0} {$chain < $bank_scan_chains} {incr chain} {
    set index [expr {$scan_chains + $bank_scan_chains * [instance_index $bank] + $chain}]
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  dict lappend row_ports $row {*}$names
  set west [lmap name $west {expr {$name in $names ? [continue] : $name}}]
}
# Two of the top's chains run through the spine and the south strip, each
# with one port in the head strip and one at the south end of the west edge.
dict lappend row_ports [expr {$bank_rows - 1}] {*}$south_scan_ports
set west [lmap name $west {expr {$name in $south_scan_ports ? [continue] : $name}}]
dict for {row names} $row_ports {
  set bank_bottom [dbu_to_um [[[lindex $banks [expr {2 * $row}]] getBBox] yMin]]
  set gap_bottom 0.0
  if {$row + 1 < $bank_rows} {
    set gap_bottom [dbu_to_um [[[lindex $banks [expr {2 * $row + 2}]] getBBox] yMax]]
  }
  set_io_pin_constraint -pin_names $names -region left:[expr {$gap_bottom + 1}]-[expr {$bank_bottom - 1}]
}
# The scan clock and test mode go to the bypass mux beside the PLL in the
# northeast corner, so they take the north end of the edge.
set mux_ports {scan_clk test_mode}
set west [lmap name $west {expr {$name in $mux_ports ? [continue] : $name}}]
set_io_pin_constraint -pin_names $mux_ports -region left:[expr {$die_height - 12}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names $west -region left:[expr {$head_bottom + 2}]-[expr {$die_height - 14}]

# The M7 supply straps reach the rows' north and south ends, with their
# stacks of vias down to the rails, so no pin stands over them there.
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set span [expr {max(0, [dbu_to_um [$box xMin]] - $pin_strap_clearance)}]-[expr {
        min($die_width, [dbu_to_um [$box xMax]] + $pin_strap_clearance)}]
      if {[$box yMax] >= [$core yMax]} {
        lappend excluded -exclude top:$span
      }
      if {[$box yMin] <= [$core yMin]} {
        lappend excluded -exclude bottom:$span
      }
    }
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2 -min_distance $pin_distance -min_distance_in_tracks {*}$excluded

# PLL reference straight above the PLL's own pin, placed last because
# place_pins moves every pin it finds
set ref_pin [$pll findITerm ref_clk]
lassign [pin_centre $ref_pin] ref_x ref_y
set ref_shape [lindex [[lindex [[$ref_pin getMTerm] getMPins] 0] getGeometry] 0]
place_pin -pin_name ref_clk -layer [[$ref_shape getTechLayer] getName] \
  -location [list $ref_x $die_height] -force_to_die_boundary

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
