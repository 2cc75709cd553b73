# coney_ptm work on the routed layout, one session a step: the clock's
# balance (clock), then repair in the functional mode (func), the shift mode
# (shift) and the functional mode again (final)

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

# The shift mode's hold repair put 74 ps of buffers at SS on the trunk of an
# ingress input net, whose other loads met hold with room, and took a
# functional setup path from 78.6 ps to 2.3 ps (sign-off: -1.9 ps); the
# final pass mends functional setup and hold on the result.
set mode $::env(TOP_ECO_MODE)
set inputs [dict create clock route.odb func route_clock.odb shift route_func.odb final route_shift.odb]
set constraints [dict create clock $::env(TOP_SDC) func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC) \
  final $::env(TOP_SDC)]
set clocks [dict create clock clk_core func clk_core shift scan_clk final clk_core]

set_thread_count $threads
read_corner_views $repair_corners
read_db $build_dir/[dict get $inputs $mode]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
lassign [split $signal_layers -] route_bottom_layer route_top_layer
set reports $build_dir/reports
file mkdir $reports
source $::env(DETAILED_ROUTE_OPTIONS)
proc route_again {file} {
  global route_bottom_layer route_top_layer detailed_route_options
  detailed_route {*}$detailed_route_options -output_drc $file -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  return [detailed_route_num_drvs]
}

proc check_violations {violations step} {
  global build_dir reports mode route_violations_passed
  puts "eco $mode: $violations routing violations $step"
  if {$violations > $route_violations_passed} {
    write_db $build_dir/route_${mode}_failed.odb
    error "eco $mode: $violations routing violations $step, see $reports"
  }
}

# Violations left by the stage before are routed first, from its wires and
# before the constraints are read. A few may stay: sign-off's routing check
# judges the final layout.
check_violations [route_again $reports/eco_${mode}_route_drc.rpt] "before the work"

# Constraints on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick while they are read, so the wires come first.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]
report_reference [dict get $clocks $mode] $reports/reference_$mode.txt

proc report_corners {stage} {
  global repair_corners mode
  foreach corner $repair_corners {
    puts [format "timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners routed

if {$mode eq "clock"} {
  unset_dont_touch [get_cells clock_*]
  set block [ord::get_db_block]
  set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match clock_group_* [$inst getName]] ? $inst : [continue]}}]]
  set latest_allowed [expr {$insertion_limit - $insertion_margin}]

  proc report_balance {stage} {
    global roots bank_lib repair_corners
    foreach corner $repair_corners {
      set target [bank_corner_mean $bank_lib $corner]
      foreach root $roots {
        lassign [group_arrivals $root $corner] mean latest
        puts [format "clock %s %s: %-22s mean %.1f ps (%+.1f from the banks' %.1f), latest %.1f ps" $stage $corner \
          [$root getName] $mean [expr {$mean - $target}] $target $latest]
      }
    }
  }
  report_balance routed

  # Chain stages
  # A group gets SLVT chain stages next to its root while a stage brings it
  # nearer the banks' registers at both corners, each gap weighed against
  # what the plan allows there. Each stage takes the buffer size that comes
  # nearest: by its size a stage is 13 to 22 ps at SS, and it falls by about
  # a third at FF. A stage's nets are not routed yet, so both gaps count its
  # wire allowance. No stage may take the group past the banks at SS by more
  # than is allowed there, or a register of it past the insertion limit less
  # its margin.
  set targets [dict create]
  foreach corner $repair_corners {
    dict set targets $corner [bank_corner_mean $bank_lib $corner]
  }
  proc balance_cost {root {allowance 0.0}} {
    global targets balance_allowed
    set cost 0.0
    dict for {corner target} $targets {
      set gap [expr {abs([lindex [group_arrivals $root $corner] 0] + $allowance - $target)}]
      set cost [expr {max($cost, $gap / [dict get $balance_allowed $corner])}]
    }
    return $cost
  }
  set passing [expr {[dict get $targets ss] + [dict get $balance_allowed ss]}]

  # The trials stand outside the incremental routing session, since a
  # session removes the wires of every net whose pins change in it, and a
  # group that keeps no stage keeps its input net as routed. Each group's
  # chosen stages are taken out again and put back inside the session.
  set plan [dict create]
  foreach root $roots {
    set name [string range [$root getName] [string length clock_group_] end]
    set cost [balance_cost $root]
    set mean [lindex [group_arrivals $root ss] 0]
    set kept {}
    for {set count 1} {1} {incr count} {
      set allowance [expr {$count * $chain_stage_wire_allowance}]
      set best {}
      foreach master $chain_stage_buffers {
        set stage [add_chain_stage $name $root $master]
        lassign [group_arrivals $root ss] after after_latest
        if {$after <= $mean} {
          error "clock stages: [$stage getName] as $master does not delay group $name ($mean ps, then $after ps)"
        }
        set trial [balance_cost $root $allowance]
        if {$after + $allowance <= $passing && $after_latest <= $latest_allowed && $trial < $cost
            && ($best eq {} || $trial < [lindex $best 0])} {
          set best [list $trial $master $after]
        }
        remove_chain_stage $root $stage
      }
      if {$best eq {}} {
        puts [format "clock stages: group %-8s takes no more stages, at %.2f of the allowed" $name $cost]
        break
      }
      if {$count > $chain_stage_limit} {
        error [format "clock stages: group %s still at %.2f of the allowed after %d stages" \
          $name $cost $chain_stage_limit]
      }
      lassign $best cost master after
      lappend kept [add_chain_stage $name $root $master]
      puts [format "clock stages: group %-8s %.1f ps, now %.1f ps at SS with a stage as %s, %.2f of the allowed" \
        $name $mean $after $master $cost]
      set mean $after
    }
    dict set plan $name [lmap stage $kept {[$stage getMaster] getName}]
    foreach stage [lreverse $kept] {
      remove_chain_stage $root $stage
    }
  }

  global_route -start_incremental
  set added 0
  foreach root $roots {
    set name [string range [$root getName] [string length clock_group_] end]
    foreach master [dict get $plan $name] {
      add_chain_stage $name $root $master
      incr added
    }
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  check_violations [route_again $reports/eco_clock_stages_route_drc.rpt] "after $added chain stages"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_balance staged

  # Stages back
  # On the routed wires a group that stands more than the gap after the
  # banks' registers gives its last chain stage back, and the change is
  # routed before the next look.
  for {set pass 1} {$pass <= $chain_stage_limit} {incr pass} {
    set target [bank_corner_mean $bank_lib ss]
    set removed 0
    global_route -start_incremental
    foreach root $roots {
      set mean [lindex [group_arrivals $root ss] 0]
      if {$mean <= $target + $stage_return_gap} continue
      set stage [[net_driver [[$root findITerm A] getNet]] getInst]
      if {![string match clock_chain_* [$stage getName]]} continue
      puts [format "clock stages: %s at %.1f ps, %.1f ps after the banks, gives back %s" [$root getName] $mean \
        [expr {$mean - $target}] [$stage getName]]
      remove_chain_stage $root $stage
      incr removed
    }
    global_route -end_incremental
    if {!$removed} break
    check_violations [route_again $reports/eco_clock_return_route_drc.rpt] "after $removed stages given back"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_balance "returned $pass"
  }

  # Clock gates' own trees
  # A gate's tree can reach across the head strip: on release 1.0's routed
  # wires the entry registers of one response buffer came out at 626 ps at
  # the slow corner, over the insertion limit. A gate whose latest register
  # lies more than the allowance after the banks' registers takes the size
  # that brings it soonest, if that gains enough to pay for the area. The
  # trees are SLVT already. A gate that still passes the limit less its
  # margin stops the stage.
  set target [bank_corner_mean $bank_lib ss]
  set resized 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || ![llength [clock_sinks $net]]} continue
    set before [lindex [gated_arrivals $net ss] 1]
    if {$before <= $target + $gate_trim_allowance} continue
    set original [[$inst getMaster] getName]
    set best [list [expr {$before - $gate_size_gain}] $original]
    foreach master $clock_gate_sizes {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set latest [lindex [gated_arrivals $net ss] 1]
      if {$latest < [lindex $best 0]} {
        set best [list $latest $master]
      }
    }
    lassign $best latest master
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$master eq $original} {
      set latest $before
    } else {
      incr resized
    }
    puts [format "clock gate: %s, latest register %.1f ps, now %.1f ps as %s" [$inst getName] $before $latest $master]
    if {$latest > $latest_allowed} {
      error [format "clock gate: %s still reaches %.1f ps, past %.1f ps" [$inst getName] $latest $latest_allowed]
    }
  }

  detailed_placement
  check_placement
  global_route -end_incremental
  if {$resized} {
    check_violations [route_again $reports/eco_clock_gates_route_drc.rpt] "after $resized clock gates resized"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }

  # Flavour trim
  # Each group's first cells, from the chain's start, take the flavour whose
  # arrival comes nearest the banks' registers at both corners, weighed as
  # for the stages. A cell's delay falls by 34% in SLVT and by about half in
  # RVT from SS to FF, and a wire's not at all, so a group balanced at SS
  # alone stood 30.1 ps before the banks at FF.
  foreach corner $repair_corners {
    dict set targets $corner [bank_corner_mean $bank_lib $corner]
  }
  foreach root $roots {
    lassign [clock_group_cells $root] chain_length cells
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set best [list [balance_cost $root] SL 0]
    foreach trial [lrange [clock_trim_trials $chain_length [llength $cells]] 1 end] {
      lassign $trial vt count
      set_flavour [lrange $cells 0 [expr {$count - 1}]] $vt
      set cost [balance_cost $root]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $vt $count]
      }
      foreach cell $cells master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    lassign $best cost vt count
    if {$count > 0} {
      set_flavour [lrange $cells 0 [expr {$count - 1}]] $vt
    }
    puts [format "clock trim: %-22s %d of %d cells in %s, worst gap %.2f of the allowed" [$root getName] \
      $count [llength $cells] $vt $cost]
  }
  report_balance trimmed
  set_dont_touch [get_cells clock_*]
  report_corners trimmed
  write_db $build_dir/route_clock.odb
  exit
}

# Repair
# On the routed wires sign-off found hold misses of up to 24 ps at FF on
# the banks' inputs, which the repair on global routes had given 35 ps in
# hand, and one net's slew 2 ps over its limit. The layout tool's own
# routed repair (ROUTED_REPAIR) mends hold, slew and setup on the routed
# wires, routes the changes and takes back a round that does not gain.
set eco_hold_margin [dict get $eco_hold_margins $mode]
set eco_setup_margin $route_setup_margin

# The final pass mends the functional setup that the shift pass's hold
# buffers took, and in one build it sized up and swapped to LVT cells on
# the link inputs until shift hold at FF stood at -4.2 ps. It leaves alone
# the cells of every shift path that the shift pass left near its hold
# margin, and mends functional setup around them.
set shift_hold_cells $reports/shift_hold_cells.txt
if {$mode eq "final"} {
  if {![file exists $shift_hold_cells]} {
    error "eco final: no list of shift hold cells at $shift_hold_cells"
  }
  set channel [open $shift_hold_cells]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set guarded [get_cells $names]
  if {[llength $guarded] != [llength $names]} {
    error "eco final: [llength $names] shift hold cells listed, [llength $guarded] found"
  }
  set_dont_touch $guarded
  puts "eco final: [llength $guarded] cells of shift hold paths left alone"
}
source $::env(ROUTED_REPAIR)
if {$mode eq "final"} {
  unset_dont_touch $guarded
}

# The repair routes its changes. A few violations that it leaves are for
# the next stage's first call, and the database is written before
# extraction, which drops the router's patches.
check_violations [detailed_route_num_drvs] "after the repair"
write_db $build_dir/route_$mode.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners repaired
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_${mode}_hold.rpt

# The cells of shift paths under the guard at FF, but for scan paths into
# the flops' scan inputs, which the functional mode does not time
if {$mode eq "shift"} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $shift_hold_guard]
  foreach path $paths {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} continue
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [get_full_name $cell] ne ""} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  if {![dict size $cells]} {
    error "eco shift: no shift path under $shift_hold_guard ps of hold at FF, so none to guard"
  }
  set channel [open $shift_hold_cells w]
  puts $channel [join [lsort [dict keys $cells]] "\n"]
  close $channel
  puts "eco shift: [dict size $cells] cells on shift paths under $shift_hold_guard ps of hold at FF"
}

# What the final pass leaves, for the finish stage to hold to
if {$mode eq "final"} {
  set channel [open $reports/eco_final_slack.txt w]
  puts $channel [format "setup_ss\t%.3f" [worst_slack -max -scene ss]]
  puts $channel [format "hold_ff\t%.3f" [worst_slack -min -scene ff]]
  close $channel
}
