# Procedures shared by the coney_ptm layout stages

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of one master, in the order of the number that ends their name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [instance_index $inst] $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc instance_index {inst} {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    return 0
  }
  return [scan $index %d]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc site_height {name} {
  return [dbu_to_um [[find_site $name] getHeight]]
}

proc site_width {name} {
  return [dbu_to_um [[find_site $name] getWidth]]
}

proc routing_layer_names {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# The net's single driving pin of an instance, or an error
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no instance driver"
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc report_macro_positions {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %-10s %-10s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
      [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
  }
}

# Leftmost-free search: the first site at or west of x_dbu where a cell of
# the given width overlaps no placed cell of the row
proc free_site_west {row x_dbu width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
  set blockers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
    lappend blockers [list [$ibox xMin] [$ibox xMax]]
  }
  while {$x >= [$box xMin]} {
    set clear 1
    foreach span $blockers {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clear 0
        set x [expr {[$box xMin] + (($x0 - $width - [$box xMin]) / $site) * $site}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "no free site in row [$row getName] west of [dbu_to_um $x_dbu] um"
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The stage's views: technology, cells and macros, and the slow corner
proc read_views {} {
  global tech_lef cell_lefs bank_lef pll_lef slow_libs bank_lib pll_lib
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
}

# The scan twin of a flop (DFFHQNxN becomes SDFHxN), or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Latency from a bank's clock pin to its registers, from the max clock tree
# path of its timing view, at the given clock slew (ps)
proc bank_clock_latency {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clock pin in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
      $body -> template values]} {
    error "no max_clock_tree_path on the clock pin in $lib_file"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $start [expr {$start + 400}]] -> index]} {
    error "no template $template in $lib_file"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} break
  }
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Views at several corners (ss, tt, ff), each with its cells, bank and PLL
# timing; the LEFs as in read_views
proc read_corner_views {corners} {
  global tech_lef cell_lefs bank_lef pll_lef bank_lib pll_lib platform_dir lib_dates
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $bank_lef
  read_lef $pll_lef
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
      dict for {group date} $lib_dates {
        set lib $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
        read_liberty -corner $corner [expr {[file exists $lib] ? $lib : "$lib.gz"}]
      }
    }
    read_liberty -corner $corner [corner_view $bank_lib $corner]
    read_liberty -corner $corner [corner_view $pll_lib $corner]
  }
}

# The view of another corner beside a slow one (NAME_ss.lib)
proc corner_view {slow_lib corner} {
  if {![regsub {_ss\.lib$} $slow_lib _$corner.lib view]} {
    error "$slow_lib is not named as a slow-corner view (NAME_ss.lib)"
  }
  if {![file exists $view]} {
    error "no $corner view beside $slow_lib"
  }
  return $view
}

# Register clock pins under a clock net, through buffers, inverters and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
      continue
    }
    if {[$master isBlock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Placement blockages over the free sites of every row within the boxes
# (x0 y0 x1 y1 in um), split around fixed cells, or around every cell with
# -all; returns their count
proc block_free_sites {boxes {around fixed}} {
  set block [ord::get_db_block]
  set kept [expr {$around eq "-all" ? {FIRM LOCKED COVER PLACED} : {FIRM LOCKED COVER}}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in $kept && ![[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
  set count 0
  foreach box $boxes {
    lassign [lmap value $box {um_to_dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
      set start [expr {max($x0, [$row_box xMin])}]
      set end [expr {min($x1, [$row_box xMax])}]
      set cuts {}
      foreach cell $fixed {
        if {[$cell yMin] != [$row_box yMin] || [$cell xMax] <= $start || [$cell xMin] >= $end} continue
        lappend cuts [list [$cell xMin] [$cell xMax]]
      }
      foreach cut [lsort -integer -index 0 $cuts] {
        if {[lindex $cut 0] > $start} {
          create_blockage -region [list [dbu_to_um $start] [dbu_to_um [$row_box yMin]] \
            [dbu_to_um [lindex $cut 0]] [dbu_to_um [$row_box yMax]]]
          incr count
        }
        set start [expr {max($start, [lindex $cut 1])}]
      }
      if {$end > $start} {
        create_blockage -region [list [dbu_to_um $start] [dbu_to_um [$row_box yMin]] \
          [dbu_to_um $end] [dbu_to_um [$row_box yMax]]]
        incr count
      }
    }
  }
  return $count
}

# Clock trim
# The buffers and inverters of a clock net's tree, down to the registers
proc clock_tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[clock_tree_cells [$output getNet]]
      }
    }
  }
  return $cells
}

# Late arrival (ps) of the rising clock at a pin, at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner: $text"
  }
  return $late
}

# Largest rising slew (ps) at a pin, at one corner
proc corner_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin] at $corner: $text"
  }
  return $slew
}

# Mean and latest clock arrival (late, ps) at a group's registers, at one corner
proc group_arrivals {root corner} {
  set sum 0.0
  set latest 0.0
  set sinks [clock_sinks [[$root findITerm Y] getNet]]
  foreach iterm $sinks {
    set arrival [corner_arrival [sta_pin $iterm] $corner]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$sum / [llength $sinks]}] $latest]
}

# Mean and latest clock arrival (late, ps) at a clock gate's registers, at one corner
proc gated_arrivals {net corner} {
  set arrivals [lmap iterm [clock_sinks $net] {corner_arrival [sta_pin $iterm] $corner}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# Mean clock arrival (late, ps) at the banks' registers at one corner: each
# bank's clock pin and the latency of that corner's view at the pin's slew
proc bank_corner_mean {slow_lib corner} {
  global bank_master
  set lib [corner_view $slow_lib $corner]
  set sum 0.0
  set banks [instances_of $bank_master]
  foreach bank $banks {
    set pin [get_pins [$bank getName]/clk]
    set sum [expr {$sum + [corner_arrival $pin $corner] + [bank_clock_latency $lib [corner_slew $pin $corner]]}]
  }
  return [expr {$sum / [llength $banks]}]
}

# The port budgets' reference register and its latency at each corner, as
# the constraints just read pick it; printed and written for the comparison
# with sign-off's
proc report_reference {clock file} {
  set arrivals [::clock_arrival::sinks $clock]
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "reference: no reference register for $clock"
  }
  set name [get_full_name $reference]
  set channel [open $file w]
  dict for {corner pins} $arrivals {
    set mean [::clock_arrival::mean $pins]
    set latency [dict get $pins $reference]
    puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f" $clock $corner $name $latency $mean]
    puts [format "reference %s %s: %s at %.1f ps, registers' mean %.1f ps" $clock $corner $name \
      $latency $mean]
  }
  close $channel
}

# The constraints read again once the wires have changed, so that the port
# budgets take the register nearest the mean clock arrival on them. The
# ports' delays go first, since a delay from another reference pin would
# stand beside the new one.
proc read_constraints_again {sdc} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Mean clock arrival (late, ps) at the registers of a group's root
proc clock_group_mean {root} {
  set sum 0.0
  set count 0
  foreach iterm [clock_sinks [[$root findITerm Y] getNet]] {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each cell in the flavour vt (R, L or SL) where it has a twin
proc set_flavour {cells vt} {
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$vt twin] || $twin eq $name} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}

# A group's trim cells, from the start of its delay chain through its root
# to the leaves of its tree, and the chain's length: {chain_length cells}
proc clock_group_cells {root} {
  set chain {}
  set net [[$root findITerm A] getNet]
  while {[string match clock_chain_* [[set driver [[net_driver $net] getInst]] getName]]} {
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return [list [llength $chain] [concat $chain $root [clock_tree_cells [[$root findITerm Y] getNet]]]]
}

# The trim's trials for a group: the first k cells in L or R, for k through
# the chain, the root and the tree's first cell, and then the whole tree
proc clock_trim_trials {chain_length cell_count} {
  set trials [list [list SL 0]]
  foreach vt {L R} {
    for {set k 1} {$k <= $cell_count} {incr k} {
      lappend trials [list $vt $k]
      if {$k > $chain_length + 1 && $k < $cell_count} {
        set k [expr {$cell_count - 1}]
      }
    }
  }
  return $trials
}

# Mean clock arrival (late, ps) at the banks' registers: each bank's clock
# pin and the latency of its timing view at that pin's slew
proc bank_register_mean {lib} {
  global bank_master
  set sum 0.0
  set banks [instances_of $bank_master]
  foreach bank $banks {
    set pin [get_pins [$bank getName]/clk]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + \
      [bank_clock_latency $lib [get_property $pin slew_max_rise]]}]
  }
  return [expr {$sum / [llength $banks]}]
}

# The free site nearest a point for a cell of the given width, in the rows
# within reach of it, or an empty list. A cell put there legally leaves the
# detailed placer nothing to move, so no routed net nearby loses its wires.
proc nearest_free_site {x_dbu y_dbu width reach_dbu} {
  set block [ord::get_db_block]
  set near {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMax] < $x_dbu - $reach_dbu - $width || [$ibox xMin] > $x_dbu + $reach_dbu + $width} continue
    if {[$ibox yMax] < $y_dbu - 2 * $reach_dbu || [$ibox yMin] > $y_dbu + 2 * $reach_dbu} continue
    lappend near [list [$ibox xMin] [$ibox xMax] [$ibox yMin] [$ibox yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y_dbu)}]
    if {$dy > $reach_dbu || $x_dbu < [$box xMin] - $reach_dbu || $x_dbu > [$box xMax] + $reach_dbu} continue
    set site [[$row getSite] getWidth]
    set blockers [lmap span $near {
      expr {[lindex $span 3] <= [$box yMin] || [lindex $span 2] >= [$box yMax] ? [continue] : $span}
    }]
    set start [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach_dbu} {incr step} {
      set found 0
      foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set clear 1
        foreach span $blockers {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($x - $x_dbu) + $dy}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x [$box yMin] [$row getOrient]]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  return [lrange $best 1 end]
}

# A chain stage ahead of a group's root, on the free site nearest it, or on
# the root itself for the detailed placer; returns the new stage
proc add_chain_stage {name root {master ""}} {
  global chain_buffer
  if {$master eq ""} {
    set master $chain_buffer
  }
  set block [ord::get_db_block]
  set input [$root findITerm A]
  set net [$input getNet]
  set index 0
  while {[$block findInst clock_chain_${name}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_chain_${name}_$index]
  set output [odb::dbNet_create $block clock_chain_${name}_${index}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set site [nearest_free_site [[$root getBBox] xMin] [[$root getBBox] yMin] \
    [[$inst getMaster] getWidth] [um_to_dbu 5.0]]
  if {[llength $site]} {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  } else {
    $inst setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
  }
  $inst setPlacementStatus PLACED
  $input disconnect
  $input connect $output
  return $inst
}

# Takes back a stage that add_chain_stage put ahead of the root
proc remove_chain_stage {root stage} {
  set output [[$stage findITerm Y] getNet]
  set net [[$stage findITerm A] getNet]
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# The nets that a detailed routing report names (srcs: net:NAME), as
# {signal_nets clock_nets}; supply nets and obstructions are left out
proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routing report $report names net $name, which the layout does not hold"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets $name $net
  }
  set signal {}
  set clock {}
  foreach net [dict values $nets] {
    if {[$net getSigType] eq "CLOCK" || [is_clock_net $net]} {
      lappend clock $net
    } else {
      lappend signal $net
    }
  }
  return [list $signal $clock]
}

# A net of the clock tree: one marked as a clock, or one that reaches a
# register's, a clock gate's or a macro's clock pin
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" ||
        ([$master isSequential] && $pin in {CLK clk}) || ([$master isBlock] && $pin in {clk clk_out})} {
      return 1
    }
  }
  return 0
}
