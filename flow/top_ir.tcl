# coney_ptm static IR estimate of the top grid at the slow corner, fed at the bumps

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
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
read_db $build_dir/final.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Macro power
# The bank views carry no power yet, so each bank takes the estimate, and the
# PLL its own 4 mW.
foreach bank [instances_of $bank_master] {
  set_pdnsim_inst_power -inst [$bank getName] -power $bank_power_estimate
}
set_pdnsim_inst_power -inst [[lindex [instances_of $pll_master] 0] getName] -power $pll_power

# Worst drop at the top's cells and the banks, and at the PLL on its own:
# the analysis draws the PLL's current from one point in the middle of its
# stripes, which the black box does not define.
set report [open $build_dir/ir.rpt w]
puts $report "Static IR estimate at the slow corner ($supply_voltage V), banks at\
  [expr {$bank_power_estimate * 1e3}] mW each, PLL at [expr {$pll_power * 1e3}] mW"
puts $report [format "%-8s %16s %16s" net "cells, banks" "PLL"]
set pll_name [[lindex [instances_of $pll_master] 0] getName]
foreach net {VDD VSS VDD_PLL} {
  analyze_power_grid -net $net -vsrc $build_dir/vsrc/$net.vsrc \
    -voltage_file $build_dir/ir_$net.csv
  set supply [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set worst [dict create core 0.0 pll 0.0]
  set csv [open $build_dir/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set place [expr {[lindex $fields 0] eq $pll_name ? "pll" : "core"}]
    dict set worst $place [expr {max([dict get $worst $place], \
      abs([lindex $fields end] - $supply))}]
  }
  close $csv
  set cells [expr {100.0 * [dict get $worst core] / $supply_voltage}]
  set at_pll [expr {100.0 * [dict get $worst pll] / $supply_voltage}]
  puts $report [format "%-8s %7.2f mV %5.2f%% %7.2f mV %5.2f%%" $net \
    [expr {[dict get $worst core] * 1e3}] $cells [expr {[dict get $worst pll] * 1e3}] $at_pll]
  if {max($cells, $at_pll) > $ir_drop_share} {
    lappend over $net
  }
}
puts $report "top share of the drop: $ir_drop_share %"
close $report
puts [exec cat $build_dir/ir.rpt]
# This is the flow's estimate from the bumps' pads; sign-off's own analysis
# from the feed points under them is the one that is judged, so a share
# missed here is reported and the flow goes on.
if {[info exists over]} {
  puts "ir estimate: static drop on $over is over the top's share of $ir_drop_share %"
}
