# One mode's constraints as they evaluate on a level's routed netlist and parasitics

set corners $::env(HANDOFF_CORNERS)
set sdc_file $::env(HANDOFF_SDC)
set written_sdc $::env(HANDOFF_WRITTEN)

# Views, netlist and parasitics at every corner
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Constraints
# The parasitics are read first and every corner is loaded, so that the port
# budgets' reference register is the one nearest the mean clock arrival on
# the extracted wires at every corner. They are read as the bank flow reads
# its own, stopping at a query that matches nothing, which would otherwise
# leave a constraint out of the written file without a word.
source flow/bank_common.tcl
set sdc_files [dict create $sdc_file $sdc_file]
set ::clock_tree_built 1
read_constraints $sdc_file

foreach corner $corners {
  puts [format "handoff sdc %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
file mkdir [file dirname $written_sdc]
write_sdc -digits 4 $written_sdc
puts "handoff sdc: $sdc_file written to $written_sdc"
