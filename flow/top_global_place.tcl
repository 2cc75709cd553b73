# coney_ptm global placement: banks and PLL fixed, top cells in the strips, spine and channels

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
read_views
read_db $build_dir/scan_swap.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [dbu_to_um [$die xMax]]
set die_height [dbu_to_um [$die yMax]]
set banks [instances_of $bank_master]
set head_bottom 0.0
set south_top 1e9
foreach bank $banks {
  set box [$bank getBBox]
  set head_bottom [expr {max($head_bottom, [dbu_to_um [$box yMax]])}]
  set south_top [expr {min($south_top, [dbu_to_um [$box yMin]])}]
}
set keepout_west [expr {[dbu_to_um [[[lindex [instances_of $pll_master] 0] getBBox] xMin]] - $pll_keepout}]

# Regions
# The head strip takes the head, the channels the lane registers beside the
# spine, and the south strip the lane output registers; the rest of the
# channels is kept clear during global placement and given to repeaters
# afterwards. Without that the placer drew
# some 1,700 head registers (responses, egress, retire) down the spine and
# into the channels after the bank pins they read, where the buses need the
# room, and a cap of 20% on the channels' density still left 300 response
# buffers there, whose selection then spanned the die.
#
# The lane registers stand on both sides of the spine in the channel, a few
# microns back from it: packed against the end of the spine, they left the
# wires to the lane pins no room to turn, and global routing led some over
# the bank. Synthesis kept the names of registers only, so a region holds its
# registers and the gates whose outputs reach no other register or port
# within a few gates. The placer keeps every other cell out of a region, so
# the head strip is left without one.
set spine_west [dbu_to_um [[[lindex $banks 0] getBBox] xMax]]
set spine_east [dbu_to_um [[[lindex $banks 1] getBBox] xMin]]
set lane_x0 [expr {$spine_west - $lane_register_gap - $lane_register_span}]
set lane_x1 [expr {$spine_east + $lane_register_gap + $lane_register_span}]

proc new_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {um_to_dbu $value}]
  }
  return [odb::dbGroup_create $region $name]
}

set groups {}
set south_group [new_region south [list [list 0 0 $lane_x0 $south_top] [list $lane_x1 0 $die_width $south_top]]]
dict set groups south $south_group
for {set row 0} {$row < $bank_rows} {incr row} {
  set west [lindex $banks [expr {2 * $row}]]
  set east [lindex $banks [expr {2 * $row + 1}]]
  set top [dbu_to_um [[$west getBBox] yMin]]
  set bottom [expr {$row + 1 < $bank_rows ? [dbu_to_um [[[lindex $banks [expr {2 * $row + 2}]] getBBox] yMax]] : 0.0}]
  dict set groups lanes$row [new_region lanes$row [list \
    [list $lane_x0 $bottom [expr {$spine_west - $lane_register_gap}] $top] \
    [list [expr {$spine_east + $lane_register_gap}] $bottom $lane_x1 $top]]]
  if {$row + 1 < $bank_rows} {
    create_blockage -region [list 0 $bottom $lane_x0 $top] -soft
    create_blockage -region [list $lane_x1 $bottom $die_width $top] -soft
  }
}

# The reset synchronizer gates the handshake outputs at both ends of the die,
# the links in the north and the lanes in the south, so it stands in the
# middle channel; from the head strip the lane valid outputs missed by up to
# 66 ps.
set middle_lanes [dict get $groups lanes[expr {$bank_rows / 2 - 1}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $synchronizer_pattern $name]} {
    $middle_lanes addInst $inst
  } elseif {[string match u_lane_south* $name]} {
    $south_group addInst $inst
  } elseif {[regexp {^u_lane_spine(\d+)\.} $name -> index]} {
    [dict get $groups lanes[expr {$index / 2}]] addInst $inst
  }
}

# The owners of what a gate drives within a few gates: groups of registers,
# and the south group for the lane ports
proc owners {inst depth} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      dict set found [expr {[string match lane* [$bterm getName]] ? "south" : "top"}] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        dict set found top 1
      } elseif {[$master isSequential]} {
        set group [$load getGroup]
        dict set found [expr {$group eq "NULL" ? "top" : [$group getName]}] 1
      } elseif {$depth > 0} {
        foreach owner [owners $load [expr {$depth - 1}]] {
          dict set found $owner 1
        }
      } else {
        dict set found top 1
      }
    }
  }
  return [dict keys $found]
}

set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  set found [owners $inst $gate_depth]
  if {[llength $found] == 1 && $found ne "top"} {
    [dict get $groups $found] addInst $inst
    incr joined
  }
}
dict for {name group} $groups {
  puts "placement: [llength [$group getInsts]] cells held in region $name"
}

# The banks, the PLL and the clock root cells are fixed since the floorplan,
# and the clock stays ideal until the tree is built.
global_placement -timing_driven -density $place_density

# The response buffers' entries feed the egress in the head strip, behind
# one clock gate per buffer. Left free, the placer put some entries of the
# southern banks' buffers in the last channel, near the arrival registers;
# the gate's tree then spanned 430 um and reached them 80 ps after the top's
# other registers, on paths to the egress port. Entries and gates outside
# the head strip join their buffer's other entries there, and legalization
# places them.
set head_bottom_dbu [um_to_dbu $head_bottom]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_head\.u_response\.gen_bank\\?\[\d+\\?\]\.u_buffer)\.(entry_|u_entry_gate\.)} \
      [$inst getName] -> buffer]} {
    dict lappend buffers $buffer $inst
  }
}
set moved 0
dict for {buffer insts} $buffers {
  set inside [lmap inst $insts {expr {[lindex [$inst getLocation] 1] >= $head_bottom_dbu ? $inst : [continue]}}]
  if {![llength $inside]} {
    error "placement: no entry of $buffer lies in the head strip"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap inst $inside {lindex [$inst getLocation] 0}]] / [llength $inside]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $inside {lindex [$inst getLocation] 1}]] / [llength $inside]}]
  foreach inst $insts {
    if {[lindex [$inst getLocation] 1] < $head_bottom_dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "placement: $moved response entries and gates moved into the head strip"

report_design_area
write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
