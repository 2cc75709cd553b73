# Routed widths of the nets that carry a non-default rule, by rule, layer and width
# Environment: DB (routed database), OUT (report file)

read_db $::env(DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$tech getDbUnitsPerMicron]
set report [open $::env(OUT) w]
foreach name {nets rule_paths paths counts lengths net_lengths low_runs} {
  set $name {}
}

# Rules (width/spacing in database units)
foreach rule [$block getNonDefaultRules] {
  set layers [lmap layer_rule [$rule getLayerRules] {
    format "%s %d/%d" [[$layer_rule getLayer] getName] [$layer_rule getWidth] [$layer_rule getSpacing]
  }]
  puts $report "rule [$rule getName]: [join $layers {, }]"
}

# Shapes
# A shape at the layer's least width counts as least, also where a rule's
# width equals it. Pieces shorter than twice their width are patches.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set name [$rule getName]
  dict incr nets $name
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] with rule $name has no wire"
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RULE} { dict incr rule_paths $name }
    if {$op == $odb::dbWireDecoder_PATH} { dict incr paths $name }
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    set layer [$shape getTechLayer]
    set width [expr {min([$box dx], [$box dy])}]
    set length [expr {max([$box dx], [$box dy])}]
    set wide [$rule getLayerRule $layer]
    if {$width == [$layer getWidth]} {
      set kind least
    } elseif {$wide ne "NULL" && $width == [$wide getWidth]} {
      set kind rule
    } else {
      set kind other
    }
    set piece [expr {$length >= 2 * $width ? "run" : "patch"}]
    set key [list $name [$layer getName] $kind $piece]
    dict incr counts $key
    dict set lengths $key [expr {[dict exists $lengths $key] ? [dict get $lengths $key] + $length : $length}]
    if {$name eq "clock_trunk" && $piece eq "run"} {
      set key [list [$net getName] [$layer getName] $kind]
      dict set net_lengths $key [expr {[dict exists $net_lengths $key] ? [dict get $net_lengths $key] + $length : $length}]
      if {[$layer getName] in {M1 M2 M3 M4 M5} && $length >= 2 * $micron} {
        lappend low_runs [format "%s %s %d nm, (%.2f %.2f) to (%.2f %.2f)" [$net getName] [$layer getName] $width \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]]
      }
    }
  }
}

dict for {name count} $nets {
  puts $report [format "rule %s: %d nets, %d paths, %d of them opened with a rule" $name $count \
    [dict get $paths $name] [expr {[dict exists $rule_paths $name] ? [dict get $rule_paths $name] : 0}]]
}
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-12s %-3s %-6s %-6s %6d shapes %10.1f um" {*}$key [dict get $counts $key] \
    [expr {double([dict get $lengths $key]) / $micron}]]
}
foreach key [lsort [dict keys $net_lengths]] {
  puts $report [format "trunk net %-22s %-3s %-6s %8.1f um" {*}$key [expr {double([dict get $net_lengths $key]) / $micron}]]
}
foreach run $low_runs {
  puts $report "trunk run below M6: $run"
}
close $report
