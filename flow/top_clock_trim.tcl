# coney_ptm clock trim trials at one corner, on the routed wires
#
# Each group's mean clock arrival with the first k cells of its chain and
# tree in LVT or RVT, beside the banks' registers' mean, one corner a
# session (with several corners loaded, arrivals take part of another
# corner's). A flavour's delay does not scale alike from SS to FF: RVT
# cells' delays fall by about half, SLVT cells' by about a third. The table
# is a report for the record of the clock balance; the ECO does not read it.
# Each line: group, flavour, count of cells, the group's mean arrival and
# the banks' registers' mean (ps).

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

set corner $::env(TOP_CORNER)
set_thread_count $threads
read_corner_views [list $corner]
set input [expr {[info exists ::env(TOP_TRIM_DB)] ? $::env(TOP_TRIM_DB) : "route.odb"}]
read_db $build_dir/$input
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

unset_dont_touch [get_cells clock_*]
set block [ord::get_db_block]
set target [bank_register_mean [corner_view $bank_lib $corner]]
set lines {}
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[string match clock_group_* [$inst getName]] ? $inst : [continue]}}]]
if {![llength $roots]} {
  error "clock trim: no clock_group_* root in $input"
}
foreach root $roots {
  lassign [clock_group_cells $root] chain_length cells
  set masters [lmap cell $cells {[$cell getMaster] getName}]
  foreach trial [clock_trim_trials $chain_length [llength $cells]] {
    lassign $trial vt count
    if {$count > 0} {
      set_flavour [lrange $cells 0 [expr {$count - 1}]] $vt
    }
    lappend lines [format "%s %s %d %.2f %.2f" [$root getName] $vt $count [clock_group_mean $root] $target]
    foreach cell $cells master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
set table $build_dir/reports/clock_trim_$corner.tsv
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
puts "clock trim $corner: [llength $lines] trials of [llength $roots] groups, banks' registers at [format %.1f $target] ps, in $table"
