# Read-back of one hand-off SDC with the hand-off netlist and views

set sdc_file $::env(READBACK_SDC)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  if {[llength $faults] <= 20} {
    puts "readback: FAIL: $text"
  }
}

proc stop_on_faults {} {
  global faults sdc_file
  if {[llength $faults]} {
    error "readback: [llength $faults] faults in $sdc_file"
  }
}

# The file alone
# The chip reads the file with nothing of this project's beside it, so it
# may neither load nor name another file.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set number 0
foreach line $lines {
  incr number
  set code [regsub {#.*$} $line ""]
  if {[regexp {(?:^|[;\[\{])\s*(source|read_sdc|load|package|exec|open)\M} $code -> command]} {
    fault "line $number runs $command: [string trim $line]"
  }
  if {[regexp {(?:^|[\s\{"])(/[\w.-]+/[^\s\}"]*)} $line -> path]} {
    fault "line $number names the file $path"
  }
}

stop_on_faults

# Design
foreach file $::env(READBACK_LIBERTY) {
  read_liberty $file
}
foreach file $::env(READBACK_NETLISTS) {
  read_verilog $file
}
link_design $::env(READBACK_TOP)
read_spef $::env(READBACK_SPEF)

# Constraints
# Every port delay that the file sets is recorded as it reaches the timer,
# and a file that still sources one stops at its source line.
set port_delays [dict create]
set reference_pins [dict create]
proc record_delay {direction call operation} {
  global port_delays
  lassign [lrange $call 1 end] pin edges clock clock_edge reference source network sides add delay
  set port [get_full_name $pin]
  if {$clock eq "NULL" || $clock eq ""} {
    fault "the $direction delay of $port has no clock"
    return
  }
  set edges [expr {$edges eq "rise_fall" ? {rise fall} : [list $edges]}]
  set sides [expr {$sides in {min_max all} ? {min max} : [list $sides]}]
  if {$reference in {NULL ""}} {
    set from "[get_name $clock] edge"
  } else {
    set from [get_full_name $reference]
    dict set ::reference_pins $from [list [get_name $clock] $clock_edge]
  }
  foreach edge $edges {
    foreach side $sides {
      dict set port_delays $direction $port $edge,$side $from
    }
  }
}
trace add execution ::sta::set_input_delay_cmd enter [list record_delay input]
trace add execution ::sta::set_output_delay_cmd enter [list record_delay output]
rename ::source ::tcl_source
proc ::source {args} {
  error "the constraints source [lindex $args end]"
}
# with_output_to_variable runs its body in a scope of its own and keeps no
# error, so the body catches it.
set status [with_output_to_variable messages [list catch [list read_sdc $sdc_file] ::read_message]]
if {$status != 0} {
  fault "the constraints do not read: $::read_message"
}
rename ::source {}
rename ::tcl_source ::source
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} [string trim $line]]} {
    fault "reading the constraints: [string trim $line]"
  }
}
stop_on_faults

# Port delays
# Every input has a minimum and a maximum delay at both edges, unless it is
# a clock source or held by case analysis, and so has every output.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set counts [dict create input 0 output 0 clock 0 case 0]
set references [dict create]
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction eq "input" && $name in $clock_sources} {
      dict incr counts clock
      continue
    }
    if {$direction eq "input" && [sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      dict incr counts case
      continue
    }
    set found [expr {[dict exists $port_delays $direction $name] ? [dict get $port_delays $direction $name] : {}}]
    set missing {}
    foreach edge {rise fall} {
      foreach side {min max} {
        if {[dict exists $found $edge,$side]} {
          dict incr references [dict get $found $edge,$side]
        } else {
          lappend missing "$side $edge"
        }
      }
    }
    if {[llength $missing]} {
      fault "$direction $name has no [join $missing {, }] delay"
    } else {
      dict incr counts $direction
    }
  }
}

# Reference registers
# A port delay counts from its reference pin's arrival of the clock edge, so
# a pin that the clock does not reach at that edge leaves the port untimed.
dict for {pin edge} $reference_pins {
  lassign $edge clock clock_edge
  set object [get_pins $pin]
  if {![get_property $object is_register_clock]} {
    fault "the reference pin $pin is no register clock pin"
    continue
  }
  set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
  with_output_to_variable arrivals [list report_arrival $object]
  set line ""
  regexp -line "^\\($clock \\$mark\\) r (\\S+) f (\\S+)" $arrivals line
  if {$line eq "" || [regexp -- {r ---:--- f ---:---} $line]} {
    fault "$clock does not reach the reference pin $pin at its $clock_edge edge"
  }
}

# Whole constraints
# Unconstrained endpoints are not counted: with scan_en held high, OpenSTA
# gives the registers behind a clock gate no rising clock edge, so thousands
# of endpoints of the shift mode are unconstrained whatever the file says.
with_output_to_variable setup_report {check_setup -no_clock -loops -generated_clocks}
foreach line [split [string trim $setup_report] "\n"] {
  if {[string trim $line] ne ""} {
    fault "check_setup: [string trim $line]"
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts [format "readback: %s: clocks %s, %d inputs and %d outputs with delays, %d clock inputs, %d inputs held by case analysis" \
  [file tail $sdc_file] [join $clocks] [dict get $counts input] [dict get $counts output] \
  [dict get $counts clock] [dict get $counts case]]
dict for {reference count} $references {
  puts "readback: $count port delays count from $reference"
}
foreach {check side} {setup max hold min} {
  puts [format "readback: worst %s slack %.1f ps" $check [worst_slack -$side]]
}

stop_on_faults
puts "readback: PASS"
