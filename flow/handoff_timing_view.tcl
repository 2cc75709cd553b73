# coney_ptm timing view of one mode at one corner, from the routed layout

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set library $::env(HANDOFF_LIBRARY)
set_thread_count $::env(HANDOFF_THREADS)
read_corner_views [list $corner]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# Constraints without driving cells
# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from a copy of the mode's constraints without
# set_driving_cell.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set drivers {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "timing view: a set_driving_cell line goes on to the next line in $::env(HANDOFF_SDC)"
    }
    lappend drivers $line
    continue
  }
  lappend kept $line
}
set name [file rootname [file tail $library]]
file mkdir $::env(HANDOFF_WORK)
set view_sdc $::env(HANDOFF_WORK)/$name.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "timing view: [llength $drivers] set_driving_cell lines left out of $::env(HANDOFF_SDC)"

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/coney_ptm_$corner.spef

puts [format "timing view %s %s without drivers: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $library

# Slack with the drivers
# The slack without drivers is no figure of the block: its input ports
# switch in no time, which took 25 ps off the hold slack at the banks' scan
# inputs. The drivers go back in once the view is written, and the session
# reports the slack with them.
set drivers_sdc $::env(HANDOFF_WORK)/$name.drivers.sdc
set channel [open $drivers_sdc w]
puts $channel [join $drivers "\n"]
close $channel
read_sdc $drivers_sdc
puts [format "timing view %s %s with the constraints' drivers: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 3 -digits 1
