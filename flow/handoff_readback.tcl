# Read-back of one block's abstract and one of its timing views

set cell_name $::env(READBACK_CELL)
set lef_file $::env(READBACK_LEF)
set liberty_file $::env(READBACK_LIBERTY)
set supplies $::env(READBACK_SUPPLIES)
set supply_layers $::env(READBACK_SUPPLY_LAYERS)
set blocked_layers $::env(READBACK_BLOCKED_LAYERS)
set arc_roles $::env(READBACK_ARC_ROLES)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "readback: FAIL: $text"
}

read_lef $::env(READBACK_TECH_LEF)
read_lef $lef_file
read_liberty $liberty_file

# Abstract
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  error "readback: $lef_file has no macro $cell_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
  fault "$cell_name is of class [$master getType], not BLOCK"
}

# The outline against the layout's die
if {$::env(READBACK_DEF) ne ""} {
  set channel [open $::env(READBACK_DEF)]
  set die ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      break
    }
    if {[string match COMPONENTS* $line]} break
  }
  close $channel
  if {$die eq ""} {
    error "readback: no DIEAREA in the header of $::env(READBACK_DEF)"
  }
  lassign $die x0 y0 x1 y1
  if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} {
    fault "$cell_name is $width by $height, the die is $die"
  }
}

# Pins: signal pins on the outline, supply pins on their layers
set lef_pins [dict create]
set found_supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fault "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend found_supplies $name
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        fault "supply pin $name has a shape on $layer"
        break
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set on_edge 0
  foreach box $boxes {
    if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    fault "pin $name does not reach the outline"
  }
}
foreach name $supplies {
  if {$name ni $found_supplies} {
    fault "no supply pin $name"
  }
}
foreach name $found_supplies {
  if {$name ni $supplies} {
    fault "supply pin $name is not expected"
  }
}

# Obstructions over the whole outline on each routing layer of the block
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer $blocked_layers {
  if {$layer ni $covered} {
    fault "$layer is not blocked over the outline"
  }
}
puts [format "readback: %s abstract %.3f by %.3f um, %d signal pins, supplies %s, blocked %s, %d obstruction shapes" \
  $cell_name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $lef_pins] \
  [join $found_supplies] [join [lsort -unique $covered]] [llength [$master getObstructions]]]

# Timing view
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  error "readback: $liberty_file has [llength $cells] cells named $cell_name"
}
set cell [lindex $cells 0]
set lib_pins [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    if {[$bit is_pwr_gnd]} continue
    dict set lib_pins [get_name $bit] [get_property $bit direction]
  }
}
$ports finish
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    fault "pin $name of the abstract is not in the timing view"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    fault "pin $name is $direction in the abstract, [dict get $lib_pins $name] in the timing view"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name]} {
    fault "pin $name of the timing view is not in the abstract"
  }
}

# Arcs, by role; every arc between pins of the abstract
set roles [dict create]
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  incr arcs
  foreach end {from to} {
    set port [$arc_set $end]
    if {$port ne "NULL" && $port ne "" && ![dict exists $lef_pins [get_name $port]] && ![$port is_bus]} {
      fault "an arc runs $end [get_name $port], which is not a pin of the abstract"
    }
  }
}
foreach role $arc_roles {
  if {![dict exists $roles $role]} {
    fault "the timing view has no $role arc"
  }
}
set summary [join [lmap {role count} $roles {string cat $role ": " $count}] ", "]
puts "readback: [file tail $liberty_file] [get_full_name $cell], [dict size $lib_pins] pins, $arcs arcs ([expr {$arcs ? $summary : "none"}])"

if {[llength $faults]} {
  error "readback: [llength $faults] faults in $lef_file and $liberty_file"
}
puts "readback: PASS"
