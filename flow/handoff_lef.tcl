# coney_ptm abstract for the chip

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $::env(HANDOFF_THREADS)
read_db $build_dir/final.odb
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die of $design does not start at the origin"
}

# The layers that the chip sees: the supply straps under the bumps, and the
# routing layers that the block fills
set supply_layers {M8 M9}
set supply_nets {VDD VSS VDD_PLL}
lassign [split $signal_layers -] bottom_layer top_layer
set layer_names [routing_layer_names]
set blocked_layers [lrange $layer_names [lsearch $layer_names $bottom_layer] [lsearch $layer_names $top_layer]]

proc um {dbu} {
  return [format %.3f [dbu_to_um $dbu]]
}

proc rect_line {rect} {
  return "RECT [um [lindex $rect 0]] [um [lindex $rect 1]] [um [lindex $rect 2]] [um [lindex $rect 3]] ;"
}

# Rectangles less one rectangle, each cut into at most four pieces
proc subtract_rect {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  }
  return $pieces
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supply geometry on the bump-facing layers
# The top's own straps, and the macro pins that the bumps land on directly
# (the PLL's VDD_PLL and VSS straps).
set supply_shapes [dict create]
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract: no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend supply_shapes $name [list $layer [box_rect $sbox]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $supply_layers} continue
        set rect [$box getBox]
        $transform apply $rect
        dict lappend supply_shapes $name [list [$layer getName] [box_rect $rect]]
      }
    }
  }
  if {![dict exists $supply_shapes $name]} {
    error "abstract: $name has no shape on $supply_layers"
  }
  # The top's VDD_PLL straps lie exactly on the PLL's own.
  dict set supply_shapes $name [lsort -unique [dict get $supply_shapes $name]]
}

# PLL keep-out
# The routing blockages above the block's own layers keep the chip's wires
# off the PLL. They are cut round the supply pins inside them, which the
# PLL's bumps reach.
set keepout [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] in $blocked_layers} continue
  set rects [list [box_rect $box]]
  dict for {name shapes} $supply_shapes {
    foreach shape $shapes {
      lassign $shape shape_layer rect
      if {$shape_layer eq [$layer getName]} {
        set rects [subtract_rect $rects $rect]
      }
    }
  }
  dict lappend keepout [$layer getName] {*}$rects
}
if {![dict size $keepout]} {
  error "abstract: no routing blockage over the PLL above $top_layer"
}

# Abstract
set lef_file $::env(HANDOFF_LEF)
set channel [open $lef_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION [$bterm getIoType] ;"
  puts $channel "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $channel "    PORT"
    foreach box [$bpin getBoxes] {
      puts $channel "      LAYER [[$box getTechLayer] getName] ;"
      puts $channel "        [rect_line [box_rect $box]]"
    }
    puts $channel "    END"
  }
  puts $channel "  END $name"
  incr signal_pins
}

foreach name $supply_nets {
  set use [expr {[[$block findNet $name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION INOUT ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach layer $supply_layers {
    set rects [lmap shape [dict get $supply_shapes $name] {
      if {[lindex $shape 0] ne $layer} continue
      lindex $shape 1
    }]
    if {![llength $rects]} continue
    puts $channel "      LAYER $layer ;"
    foreach rect $rects {
      puts $channel "        [rect_line $rect]"
    }
  }
  puts $channel "    END"
  puts $channel "  END $name"
}

# Obstructions
# The block's routing layers are closed over the whole die, as in the bank's
# abstract: the chip reaches the block only at its pins.
set outline [list 0 0 [$die xMax] [$die yMax]]
puts $channel "  OBS"
foreach layer $blocked_layers {
  puts $channel "    LAYER $layer ;"
  puts $channel "      [rect_line $outline]"
}
dict for {layer rects} $keepout {
  puts $channel "    LAYER $layer ;"
  foreach rect $rects {
    puts $channel "      [rect_line $rect]"
  }
}
puts $channel "  END"
puts $channel "END $design"
puts $channel ""
puts $channel "END LIBRARY"
close $channel

set counts [lmap name $supply_nets {string cat $name " " [llength [dict get $supply_shapes $name]]}]
puts "abstract: $design [um [$die dx]] by [um [$die dy]] um, $signal_pins signal pins,\
  supply shapes [join $counts {, }], keep-out on [dict keys $keepout]"
