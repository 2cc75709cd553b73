# coney_ptm scan stitch: eight chains by location, and the scan enable tree

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
read_views
read_db $build_dir/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [$box xCenter]] [dbu_to_um [$box yCenter]]]
}

# Items {object x y} in snake order: strips of the given height from north
# to south, east along the even strips and west along the odd ones
proc snake {items strip_height} {
  if {![llength $items]} {
    return {}
  }
  set ys [lmap item $items {lindex $item 2}]
  set high [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach item $items {
    set strip [expr {int(($high - [lindex $item 2]) / $strip_height)}]
    set x [lindex $item 1]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chains
# Chains whose ports both stand beside the head strip take the flops of the
# head strip, in one snake from its north-west corner cut into equal parts.
# The two chains with a port at the south end of the west edge take the
# rest: the one that starts in the south runs north through the flops west
# of the spine's middle, and the other runs back south through those east
# of it. SDFH has only QN, so every flop inverts the data shifted through it.
set head_bottom 0.0
foreach bank [instances_of $bank_master] {
  set head_bottom [expr {max($head_bottom, [dbu_to_um [[$bank getBBox] yMax]])}]
}
proc port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [dbu_to_um [[$bterm getBBox] yCenter]]
}
set head_chains {}
set north_going ""
set south_going ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_head [expr {[port_y "scan_in\[$chain\]"] >= $head_bottom}]
  set out_head [expr {[port_y "scan_out\[$chain\]"] >= $head_bottom}]
  if {$in_head && $out_head} {
    lappend head_chains $chain
  } elseif {!$in_head && $out_head && $north_going eq ""} {
    set north_going $chain
  } elseif {$in_head && !$out_head && $south_going eq ""} {
    set south_going $chain
  } else {
    error "scan: the ports of chain $chain fit no planned chain"
  }
}
if {$north_going eq "" || $south_going eq ""} {
  error "scan: no chain between the south and the head strip"
}
set middle [dbu_to_um [[$block getDieArea] xCenter]]
set head_flops {}
set west_flops {}
set east_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set item [list $inst {*}[centre $inst]]
  if {[lindex $item 2] >= $head_bottom} {
    lappend head_flops $item
  } elseif {[lindex $item 1] < $middle} {
    lappend west_flops $item
  } else {
    lappend east_flops $item
  }
}
set head_order [snake $head_flops $scan_strip_height]
set count [llength $head_order]
set parts [llength $head_chains]
set orders {}
set index 0
foreach chain $head_chains {
  dict set orders $chain [lrange $head_order [expr {$index * $count / $parts}] \
    [expr {($index + 1) * $count / $parts - 1}]]
  incr index
}
dict set orders $north_going [lreverse [snake $west_flops $scan_strip_height]]
dict set orders $south_going [snake $east_flops $scan_strip_height]
set flops [concat $head_flops $west_flops $east_flops]
puts "scan: [llength $flops] flops, [llength $head_flops] in the head strip"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $orders $chain]
  if {![llength $order]} {
    error "scan: chain $chain holds no flop"
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  if {[llength [$net getITerms]]} {
    error "scan: scan_in\[$chain\] already has loads"
  }
  set index 0
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN "scan_link_${chain}_$index"]
    incr index
  }

  # The last flop drives the scan output. The constant that the RTL put on
  # the port goes with its buffer, and the tie cell with its last load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan: scan_out\[$chain\] is read inside the top"
    }
    set driver [$iterm getInst]
    set inputs [lmap input [$driver getITerms] {
      expr {[$input isInputSignal] ? [$input getNet] : "NULL"}
    }]
    odb::dbInst_destroy $driver
    foreach input_net [lsearch -all -inline -not -exact $inputs NULL] {
      if {[llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
        set source [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$source getMaster] getName]]} {
          odb::dbInst_destroy $source
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  $port disconnect
  odb::dbNet_destroy $old_net
  $port connect $net
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan: chain %d has %d flops, from (%.0f, %.0f) to (%.0f, %.0f)" $chain \
    [llength $order] {*}[lrange $first 1 2] {*}[lrange $last 1 2]]
}

# Scan enable tree
# The enable reaches every SE pin, those of the clock gates and the banks'
# scan_en pins included. Global placement buffered the enable's first loads;
# those buffers go, and their loads join the tree.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set sinks [dict create]
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      error "scan: inverter [$inst getName] on the scan enable"
    } else {
      dict set sinks $iterm [pin_centre $iterm]
    }
  }
}
foreach item $flops {
  set inst [lindex $item 0]
  dict set sinks [$inst findITerm SE] [lrange $item 1 2]
}
dict for {iterm xy} $sinks {
  $iterm disconnect
}
set old_nets [list $enable_net {*}[lmap inst $old_buffers {[$inst findITerm Y] getNet}]]
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
$enable_port disconnect
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan: [dict size $sinks] scan enable loads, [llength $old_buffers] buffers of global placement removed"

# Items {object x y} are halved across the longer side of their box until
# each part holds at most count items within a half perimeter of span
proc bisect {items count span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [bisect [lrange $sorted $half end] $count $span]]
}

# A group's driver stands at the member nearest the group's centre, which
# is a placed cell and never inside a macro.
proc group_spot {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]
  set best {}
  foreach item $group {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $item 1] [lindex $item 2]]
    }
  }
  return [lrange $best 1 2]
}

# Strips free of banks, south to north: the south strip, the channels and
# the head strip
set bank_edges {}
foreach bank [instances_of $bank_master] {
  set box [$bank getBBox]
  lappend bank_edges [list [dbu_to_um [$box yMin]] [dbu_to_um [$box yMax]]]
}
set bank_edges [lsort -unique -real -index 0 $bank_edges]
set strips {}
set bottom [dbu_to_um [[$block getCoreArea] yMin]]
foreach edge $bank_edges {
  lappend strips [list $bottom [lindex $edge 0]]
  set bottom [lindex $edge 1]
}
lappend strips [list $bottom [dbu_to_um [[$block getCoreArea] yMax]]]

proc strip_of {y} {
  global strips
  set best 0
  set best_distance inf
  set index 0
  foreach strip $strips {
    lassign $strip low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc into_strip {y} {
  global strips
  lassign [lindex $strips [strip_of $y]] low high
  return [expr {min(max($y, $low + 0.5), $high - 0.5)}]
}

# Points every step um along the way from one spot to another, short of the
# end. A way between strips runs along the spine, which has no rows beside
# the banks, so a point there moves to the nearer end of its bank row.
proc way_points {x0 y0 x1 y1 step} {
  global middle
  set corners [list [list $x0 $y0]]
  if {[strip_of $y0] != [strip_of $y1]} {
    lappend corners [list $middle $y0] [list $middle $y1]
  }
  lappend corners [list $x1 $y1]
  set points {}
  set next $step
  set walked 0.0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] ax ay
    lassign [lindex $corners $index] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$length > 0 && $next < $walked + $length} {
      set share [expr {($next - $walked) / $length}]
      lappend points [list [expr {$ax + ($bx - $ax) * $share}] [into_strip [expr {$ay + ($by - $ay) * $share}]]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }

  # A point that moved next to the one before it or to the end is dropped.
  set kept {}
  set last [list $x0 $y0]
  foreach point $points {
    if {[distance $point $last] >= $step / 4 && [distance $point [list $x1 $y1]] >= $step / 4} {
      lappend kept $point
      set last $point
    }
  }
  return $kept
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set enable_buffers 0
proc enable_buffer {master x y} {
  global enable_buffers
  set block [ord::get_db_block]
  set name scan_en_buf_$enable_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect [odb::dbNet_create $block scan_en_net_$enable_buffers]
  incr enable_buffers
  return $buffer
}

# The buffer drives the group's pins; a pin farther away than the repeater
# step is reached through repeaters along its way.
proc drive_group {buffer x y group} {
  global scan_en_repeater scan_en_repeater_step
  set net [[$buffer findITerm Y] getNet]
  foreach item $group {
    lassign $item iterm to_x to_y
    set from $net
    foreach point [way_points $x $y $to_x $to_y $scan_en_repeater_step] {
      set repeater [enable_buffer $scan_en_repeater {*}$point]
      [$repeater findITerm A] connect $from
      set from [[$repeater findITerm Y] getNet]
    }
    $iterm connect $from
  }
}

# Leaf groups are local and keep to one side of the spine. Above them the
# buffers of each strip gather into one root, and below the head strip into
# one root a side, which a tap on the spine drives. The strips' roots are
# chained from north to south behind a buffer at the port, so that one wire
# of the tree runs along the spine and one crosses each side of a mouth.
set head [expr {[llength $strips] - 1}]
set items [lmap {iterm xy} $sinks {list $iterm {*}$xy}]
set groups {}
foreach side {west east} {
  set members [lmap item $items {
    if {([lindex $item 1] < $middle) != ($side eq "west")} continue
    set item
  }]
  lappend groups {*}[bisect $members $scan_en_fanout $scan_en_span]
}
set items {}
foreach group $groups {
  lassign [group_spot $group] x y
  set buffer [enable_buffer $scan_en_buffer $x $y]
  drive_group $buffer $x $y $group
  lappend items [list [$buffer findITerm A] $x $y $buffer]
}
puts "scan: scan enable level 0 has [llength $groups] buffers"

proc gather {members} {
  global scan_en_branch_fanout scan_en_branch_buffer
  while {[llength $members] > 1} {
    set groups [bisect $members $scan_en_branch_fanout inf]
    set members {}
    foreach group $groups {
      lassign [group_spot $group] x y
      set buffer [enable_buffer $scan_en_branch_buffer $x $y]
      drive_group $buffer $x $y $group
      lappend members [list [$buffer findITerm A] $x $y $buffer]
    }
  }
  return [lindex $members 0]
}

set roots {}
for {set strip $head} {$strip >= 0} {incr strip -1} {
  set members [lmap item $items {
    if {[strip_of [lindex $item 2]] != $strip} continue
    set item
  }]
  if {![llength $members]} continue
  if {$strip == $head} {
    lappend roots [gather $members]
    continue
  }
  set sides {}
  foreach side {west east} {
    set root [gather [lmap item $members {
      if {([lindex $item 1] < $middle) != ($side eq "west")} continue
      set item
    }]]
    if {[llength $root]} {
      lappend sides [lrange $root 0 2]
    }
  }
  lassign [lindex $strips $strip] low high
  set y [expr {($low + $high) / 2}]
  set tap [enable_buffer $scan_en_branch_buffer $middle $y]
  drive_group $tap $middle $y $sides
  lappend roots [list [$tap findITerm A] $middle $y $tap]
}
set port_box [$enable_port getBBox]
set port_x [expr {max([dbu_to_um [$port_box xCenter]], [dbu_to_um [[$block getCoreArea] xMin]] + 1.0)}]
set port_y [dbu_to_um [$port_box yCenter]]
set driver [enable_buffer $scan_en_branch_buffer $port_x $port_y]
$enable_port connect [odb::dbNet_create $block scan_en]
[$driver findITerm A] connect [$enable_port getNet]
set from [list $driver $port_x $port_y]
foreach root $roots {
  lassign $from buffer x y
  drive_group $buffer $x $y [list [lrange $root 0 2]]
  set from [list [lindex $root 3] {*}[lrange $root 1 2]]
}
puts "scan: scan enable tree of $enable_buffers buffers"

global_connect
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
