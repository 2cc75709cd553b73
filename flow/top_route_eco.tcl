# coney_ptm repair of the routed layout in one mode, on extracted parasitics

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

# A session times one mode, so each mode has a stage: the functional mode
# first, then the shift mode on its result, then the functional mode once
# more (final), without the clock's stages and trim. The shift mode's hold
# repair put 74 ps of buffers at SS on the trunk of an ingress input net,
# whose other loads met hold with room, and took a functional setup path
# from 78.6 ps to 2.3 ps (sign-off: -1.9 ps); the final pass mends
# functional setup and hold on the result.
set mode $::env(TOP_ECO_MODE)
set inputs [dict create func route.odb shift route_func.odb final route_shift.odb]
set constraints [dict create func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC) final $::env(TOP_SDC)]

set_thread_count $threads
read_corner_views $repair_corners
read_db $build_dir/[dict get $inputs $mode]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
lassign [split $signal_layers -] route_bottom_layer route_top_layer
set reports $build_dir/reports
source $::env(DETAILED_ROUTE_OPTIONS)
proc route_again {file} {
  global route_bottom_layer route_top_layer detailed_route_options
  detailed_route {*}$detailed_route_options -output_drc $file -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  return [detailed_route_num_drvs]
}

# Violations left by the stage before are routed first, from its wires and
# before the constraints are read. A few may stay: sign-off's routing check
# judges the final layout.
set violations [route_again $reports/eco_${mode}_route_drc.rpt]
puts "eco $mode: $violations routing violations before the repair"
if {$violations > $route_violations_passed} {
  write_db $build_dir/route_${mode}_failed.odb
  error "eco $mode: $violations routing violations, see $reports/eco_${mode}_route_drc.rpt"
}

set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  global repair_corners mode
  foreach corner $repair_corners {
    puts [format "timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners routed

if {$mode eq "func"} {
  # Clock trim
  # On the routed wires the groups' clock arrivals part from the estimates
  # on which they were balanced, the trunk's most: its rule of twice the
  # width is written at the least width where the layers' tables lack that
  # width. Each group's clock buffers, from the chain down, take the
  # slower threshold voltage that brings its registers nearest the banks'
  # registers at the slow corner. The head group had been the
  # reference, and it came out of routing 44 ps before the banks. Every
  # flavour of a cell has the same outline and pins, so the wires stay. The
  # trim comes ahead of both modes' repairs, which then time the clock as it
  # stays.
  unset_dont_touch [get_cells clock_*]
  set block [ord::get_db_block]

  set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match clock_group_* [$inst getName]] ? $inst : [continue]}}]]
  set target [bank_register_mean $bank_lib]

  # Chain stages on the routed wires
  # The trunk routes at the least width and partly on the lower layers,
  # so on the routed wires its stages take two to two and a half times the
  # placement and global-route estimates on which the tree was balanced,
  # and the groups that hang on the bank rows' taps share that with the
  # banks. The head group hangs on the trunk before the H-tree; on release
  # 1.1's first layout, before any trim, it came out of routing 72 ps before
  # the banks' registers at SS and 77 ps at FF. A
  # flavour trim that makes that up at SS with RVT adds only a third of it
  # at FF, since RVT delays fall by about half from SS to FF, so a group
  # that stands a whole stage or more early first gets SLVT chain stages,
  # like those of the tree, next to its root, as long as it stays before
  # the target; those scale with the corners as the banks' tree does, and
  # the flavour trim below takes the rest. The stages' nets are routed here,
  # before the flavour trim and the repair. A stage's delay is judged
  # before its nets are routed.
  global_route -start_incremental
  set added 0
  foreach root $roots {
    set name [string range [$root getName] [string length clock_group_] end]
    set mean [clock_group_mean $root]
    for {set count 0} {1} {incr count} {
      if {$count >= $chain_stage_limit} {
        error [format "clock stages: group %s still %.1f ps before the target after %d stages" \
          $name [expr {$target - $mean}] $count]
      }
      set stage [add_chain_stage $name $root]
      set after [clock_group_mean $root]
      if {$after > $target} {
        remove_chain_stage $root $stage
        break
      }
      puts [format "clock stages: group %-8s %.1f ps, now %.1f ps with %s, for %.1f ps" \
        $name $mean $after [$stage getName] $target]
      set mean $after
      incr added
    }
  }
  if {$added > 0} {
    detailed_placement
    check_placement
    global_route -end_incremental
    set violations [route_again $reports/eco_${mode}_stages_route_drc.rpt]
    puts "eco $mode: $added chain stages routed, $violations routing violations"
    if {$violations > $route_violations_passed} {
      write_db $build_dir/route_${mode}_failed.odb
      error "eco $mode: $violations routing violations after the chain stages"
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_corners staged
  } else {
    global_route -end_incremental
  }

  # Flavour trim
  foreach inst $roots {
    set name [$inst getName]
    lassign [clock_group_cells $inst] chain_length cells
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set before [clock_group_mean $inst]

    # Trials: the first k cells in another flavour, from the chain's start
    set best [list [expr {abs($before - $target)}] SL 0]
    foreach trial [lrange [clock_trim_trials $chain_length [llength $cells]] 1 end] {
      lassign $trial vt k
      set_flavour [lrange $cells 0 [expr {$k - 1}]] $vt
      set gap [expr {abs([clock_group_mean $inst] - $target)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap $vt $k]
      }
      foreach cell $cells master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    lassign $best gap vt count
    if {$count > 0} {
      set_flavour [lrange $cells 0 [expr {$count - 1}]] $vt
    }
    puts [format "clock trim: %-22s %.1f ps, now %.1f ps with %d of %d cells in %s, for %.1f ps" $name \
      $before [clock_group_mean $inst] $count [llength $cells] $vt $target]
  }

  # Clock gates' own trees
  # A gate's tree can reach across the head strip: on the routed wires the
  # entry registers of one response buffer came out at 626 ps at the slow
  # corner, 118 ps after the head group's mean and over the insertion limit.
  # A gate whose latest register lies more than the allowance after the
  # banks' registers takes the fastest flavour for every buffer of its tree,
  # if that brings the register sooner.
  set gate_trim_allowance 40.0
  proc latest_sink {net} {
    set latest 0.0
    foreach iterm [clock_sinks $net] {
      set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
    }
    return $latest
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || ![llength [clock_sinks $net]]} continue
    set before [latest_sink $net]
    if {$before <= $target + $gate_trim_allowance} continue
    set cells [clock_tree_cells $net]
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set_flavour $cells SL
    set after [latest_sink $net]
    if {$after >= $before} {
      foreach cell $cells master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      set after $before
    }
    puts [format "clock trim: gate %s, latest register %.1f ps, now %.1f ps with %d cells in SL" \
      [$inst getName] $before $after [llength $cells]]
  }
  set_dont_touch [get_cells clock_*]
  report_corners trimmed
}

# Repair
# On the routed wires sign-off found hold misses of up to 24 ps at FF on
# the banks' inputs, which the repair on global routes had given 35 ps in
# hand, and one net's slew 2 ps over its limit. The layout tool's own
# routed repair (ROUTED_REPAIR) mends hold, slew and setup on the routed
# wires, routes the changes and takes back a round that does not gain.
set eco_hold_margin 5
set eco_setup_margin 10
source $::env(ROUTED_REPAIR)

# The repair routes its changes. A few violations that it leaves are for
# the next stage's first call, and the database is written before
# extraction, which drops the router's patches.
set violations [detailed_route_num_drvs]
puts "eco $mode: $violations routing violations after the repair"
if {$violations > $route_violations_passed} {
  write_db $build_dir/route_${mode}_failed.odb
  error "eco $mode: $violations routing violations after the repair"
}
write_db $build_dir/route_$mode.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners repaired
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_${mode}_hold.rpt
