# Port budgets' reference and skid register hold on the released routed top, one mode a session
# Environment: that of the top's stages (flow/top.mk, TOP_ENV), and MODE (func or shift),
# CORNERS ("ss ff" as the flow's repair, or "ff"), ORDER (sdc_first as the flow, or
# spef_first), OUT (folder for reports); SPEF_FF may name another fast-corner SPEF.

source flow/top_settings.tcl
source flow/top_procs.tcl
set mode $::env(MODE)
set corners $::env(CORNERS)
set order $::env(ORDER)
set out $::env(OUT)
set sdc [dict get {func constraints/coney_ptm.func.sdc shift constraints/coney_ptm.shift.sdc} $mode]
set clock [dict get {func clk_core shift scan_clk} $mode]
set tag ${mode}_[join $corners _]_$order[expr {[info exists ::env(TAG)] ? "_$::env(TAG)" : ""}]
file mkdir $out

set_thread_count $threads
read_corner_views $corners
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

proc read_parasitics {} {
  global corners build_dir
  foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    read_spef -corner $corner [expr {[info exists ::env($variable)] ? $::env($variable) : "$build_dir/coney_ptm_$corner.spef"}]
  }
}

# Constraints
# The flow's stages read the SDC before any parasitics, sign-off after its SPEF.
if {$order eq "spef_first"} {
  read_parasitics
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/effective_$tag.sdc
if {$order eq "sdc_first"} {
  read_parasitics
}

set channel [open $out/effective_$tag.sdc]
set references {}
foreach {- name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)} [read $channel]] {
  dict incr references $name
}
close $channel
if {![dict size $references]} {
  error "no -reference_pin in the session's constraints"
}

# Rising arrival of a clock pin: early, late and midway (ps)
proc rise_window {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc show {tag corner label pin clock} {
  set window [rise_window $pin $corner $clock]
  if {![llength $window]} {
    puts "RESULT $tag $corner: $label $pin not clocked"
    return
  }
  puts [format "RESULT %s %s: %s %s early %.1f late %.1f mid %.1f" $tag $corner $label $pin {*}$window]
}

set registers [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  expr {[get_property [$pin instance] is_macro] ? [continue] : [get_full_name $pin]}
}]
set skid [lmap pin [get_pins {u_head.u_ingress.gen_link*.skid_flit_q*/CLK}] {get_full_name $pin}]
puts "RESULT $tag: [llength $registers] register clock pins on $clock, outside macros; [llength $skid] skid registers"
set signoff_reference {u_head.u_response.gen_bank[0].u_buffer.entry_data[4]$_DFF_P_/CLK}
set watched {{u_head.u_ingress.gen_link[0].skid_flit_q[42]$_DFF_P_/CLK}
  {u_head.u_credit.gen_bank[0].credit_q[3]$_SDFF_PP1_/CLK}}

foreach corner $corners {
  dict for {name count} $references {
    show $tag $corner "session's reference ($count delays)" $name $clock
  }
  show $tag $corner "sign-off's reference" $signoff_reference $clock
  foreach name $watched {
    show $tag $corner register $name $clock
  }
  foreach group {registers skid} {
    set times [lmap pin [set $group] {lindex [rise_window $pin $corner $clock] 2}]
    set times [lsearch -all -inline -not -exact $times {}]
    puts [format "RESULT %s %s: %s, %d clocked, mid %.1f to %.1f, mean %.1f" $tag $corner $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# The pick that the SDC's own call makes once the wires are read
set words [at_mean_arrival $clock]
foreach corner $corners {
  show $tag $corner "pick with wires" [get_full_name [lindex $words end]] $clock
}

# Hold reports
foreach corner $corners {
  report_checks -path_delay min -scene $corner -to [get_pins {u_head.u_ingress.gen_link*.skid_flit_q*/D}] \
    -group_path_count 3 -format full_clock_expanded -digits 1 > $out/skid_hold_${tag}_$corner.rpt
}
if {[info exists ::env(PORT_LIST)] && [lsearch $corners ff] >= 0} {
  set channel [open $::env(PORT_LIST)]
  set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line \t] 0}]
  close $channel
  report_checks -path_delay min -scene ff -from [get_ports $names] -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 2 > $out/port_hold_$tag.rpt
}
puts "RESULT $tag done"
