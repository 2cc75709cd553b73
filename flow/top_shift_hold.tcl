# coney_ptm hold repair in shift mode, on the built clock tree

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set_thread_count $threads
read_corner_views $repair_corners
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The inputs keep a hold budget of 0 in a shift too, from a clock that comes
# through the bypass mux, so a few hundred input paths need hold buffers of
# their own. A session times one mode, so this one has a stage of its own,
# and the functional repair at global routing has the last word. Only hold
# is repaired: every shift path has 10 ns.
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {stage} {
  global repair_corners
  foreach corner $repair_corners {
    puts [format "timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_corners shift_cts
# The banks' inputs keep more in hand, as at global routing.
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $bank_hold_margin}] [get_pins u_bank*/clk]
repair_timing -hold -hold_margin $shift_hold_margin
set_clock_uncertainty -hold $sdc_hold_uncertainty [get_pins u_bank*/clk]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners shift_repaired
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_hold.rpt
write_db $build_dir/cts_shift.odb
write_def $build_dir/cts_shift.def
