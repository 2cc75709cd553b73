# ptm_bank clock tree, and timing repair at the slow and fast corners

source flow/bank_settings.tcl
source flow/bank_common.tcl

# Corners
set_thread_count $threads
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use
read_db $build_dir/legalize.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers, behind its
# deepest branches. They get a branch of their own instead, taken off at
# the clock port, so they are clocked no later than the registers: their
# inputs then need less hold padding and their read paths gain time.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
if {![llength $sram_clock_pins]} {
    error "clock: no SRAM clock pin on [$clock_net getName]"
}

# Clock cells
# SLVT is barred from repair but taken by the tree, its SRAM branch and the
# clock gates. No RVT or LVT gate may stand in for an SLVT one later.
set slvt_clock_cells [concat $clock_root_buffer $clock_root_drive $clock_buffers $clock_gates \
    $sram_clock_root_buffer $sram_clock_buffer]
unset_dont_use $slvt_clock_cells
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}

proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Nets that the flow keeps (the scan enable tree) take and give up pins all
# the same.
proc connect_kept {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# Loads as {iterm x y}, halved across their longer side until each group
# has at most limit loads within span microns
proc split_by_location {items limit span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || ([llength $items] <= $limit && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $limit $span] \
        [split_by_location [lrange $sorted $half end] $limit $span]]
}

# The net at the far end of a chain of buffers ahead of a net
proc buffered_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Clock gates at their flops
# The tree builder copied none of the gates, hung each on a leaf and built
# a tree of its own behind the two gates of 672 and 736 flops, two levels
# deeper than the ungated flops. Each gate is now copied once for each group
# of its flops and stands at the group's centre, so it drives them directly.
# A gate takes its scan enable from the scan enable tree's net at one of its
# flops: on the gate's own net, 110 copies spread over the bank read 1.07 ns
# of slew, and the flow keeps that tree from repair.
set copies 0
set enable_nets [dict create]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    if {![llength $loads]} continue
    set kept [$output isDoNotTouch]
    $output setDoNotTouch 0
    set copy $gate
    foreach group [split_by_location $loads $clock_gate_fanout $clock_gate_span] {
        if {$copy eq ""} {
            incr copies
            set name "[$gate getName]_copy$copies"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                connect_kept [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            $net setDoNotTouch $kept
        }
        set enable [$copy findITerm SE]
        dict set enable_nets [$enable getNet] 1
        set source [buffered_source [$enable getNet]]
        foreach item $group {
            set flop_enable [[[lindex $item 0] getInst] findITerm SE]
            if {$flop_enable ne "NULL" && [$flop_enable getNet] ne "NULL" &&
                [buffered_source [$flop_enable getNet]] eq $source} {
                connect_kept $enable [$flop_enable getNet]
                break
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        set copy ""
    }
    $output setDoNotTouch $kept
}

# Buffers of the scan enable tree left without loads go.
set removed 0
set nets [dict keys $enable_nets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    foreach object [list $driver $net $input] {
        $object setDoNotTouch 0
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input setDoNotTouch 1
    lappend nets $input
    incr removed
}
global_connect
detailed_placement
puts "clock: $copies copies of clock gates, $removed scan enable buffers without loads removed"

# Register tree
# The gates are leaves of the tree and keep the strongest SLVT drive while
# it is built, so the builder balances on their delay and puts no buffers
# behind them.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
    replace_cell $gate [lindex $clock_gates end]
}
set_dont_touch $gates
set_cts_config -leaf_gates $gates
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew
report_cts -out_file $build_dir/reports/cts.rpt

# Root
# The builder puts the root beside the clock port, where it drives a
# single buffer some 40 um in. That buffer's loads move to the root, which
# takes a larger size, so the way from the port to the first branches loses
# a stage of about 25 ps.
proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}
set root_pins [input_pins $clock_net]
if {[llength $root_pins] != 1} {
    error "clock: [llength $root_pins] cells on the clock port's net, not the root alone"
}
set root [[lindex $root_pins 0] getInst]
set root_net [[$root findITerm Y] getNet]
set first_pins [input_pins $root_net]
if {[llength $first_pins] == 1} {
    set first [[lindex $first_pins 0] getInst]
    set first_net [[$first findITerm Y] getNet]
    foreach iterm [input_pins $first_net] {
        $iterm disconnect
        $iterm connect $root_net
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $first_net
    replace_cell [get_cells [$root getName]] $clock_root_drive
    puts "clock: the root drives the first branches as a $clock_root_drive"
}

# Clock gates by load
# Each gate takes the smallest SLVT gate whose delay at the slow corner,
# on its own load, comes within clock_gate_delay_slack of the strongest's.
# The gates stay untouched by repair after that.
unset_dont_touch $gates
estimate_parasitics -placement
set gate_sizes {}
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set input [get_pins -of_objects $gate -filter "name == CLK"]
    set delays {}
    foreach master $clock_gates {
        replace_cell $gate $master
        lappend delays [expr {[get_property $output arrival_max] - [get_property $input arrival_max]}]
    }
    set best [tcl::mathfunc::min {*}$delays]
    foreach master $clock_gates delay $delays {
        if {$delay <= $best + $clock_gate_delay_slack} {
            replace_cell $gate $master
            dict incr gate_sizes $master
            break
        }
    }
}
set_dont_touch $gates
puts "clock: gates sized [lsort -stride 2 -index 0 $gate_sizes]"

# SRAM branch
# A root buffer beside the clock port drives a row driver for each row of
# SRAMs, through repeaters where the run is long, and the row driver drives
# one buffer at each SRAM's clock pins, which load 25 fF each. An unbuffered star from the port was
# wire-bound: at the fast corner the far SRAMs were clocked about 40 ps
# after the registers that write them, and their inputs took most of the
# hold buffers.

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[microns [$port_box xMax]] + $sram_clock_buffer_offset}]
set root_y [microns [$port_box yMin]]
set root_net [clock_buffer clock_sram_root $sram_clock_root_buffer $root_x $root_y $clock_net]

# Rows: SRAMs whose clock pins lie within sram_clock_row_span of each other in y
set by_macro [dict create]
foreach iterm $sram_clock_pins {
    dict lappend by_macro [$iterm getInst] $iterm
}
set rows {}
dict for {macro iterms} $by_macro {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set x [expr {[microns $x] - $sram_clock_buffer_offset}]
    set y [microns $y]
    set placed 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {abs([lindex $rows $index 0 2] - $y) <= $sram_clock_row_span} {
            lset rows $index [concat [lindex $rows $index] [list [list $macro $x $y]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend rows [list [list $macro $x $y]]
    }
}

set row_index 0
foreach row $rows {
    # The row driver stands at the SRAM nearest the row's middle.
    set middle [expr {[tcl::mathop::+ {*}[lmap item $row {lindex $item 1}]] / [llength $row]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $row {
        list [expr {abs([lindex $item 1] - $middle)}] {*}[lrange $item 1 2]
    }]] 0]
    lassign $nearest -> row_x row_y
    set length [expr {abs($row_x - $root_x) + abs($row_y - $root_y)}]
    set steps [expr {max(1, int(ceil($length / $sram_clock_repeater_distance)))}]
    set net $root_net
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$root_x + ($row_x - $root_x) * $step / $steps}]
        set y [expr {$root_y + ($row_y - $root_y) * $step / $steps}]
        set net [clock_buffer clock_sram_row${row_index}_$step $sram_clock_buffer $x $y $net]
    }
    foreach item $row {
        lassign $item macro x y
        set name "clock_sram_[string map {. _} [$macro getName]]"
        set macro_net [clock_buffer $name $sram_clock_buffer $x $y $net]
        foreach iterm [dict get $by_macro $macro] {
            $iterm connect $macro_net
        }
    }
    incr row_index
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins on [dict size $by_macro] branch buffers in [llength $rows] rows"

# Scan chains in clock order
# The chains were stitched by location before the tree, so a link often
# joined flops of two leaf nets and took their skew as a hold miss at the
# fast corner. Each chain is now threaded
# again through its own flops one clock net after another: the nets' centres
# run east along the south half of the chain's band and back west along the
# north half, where the chain's ports are, and the flops of a net follow in
# the same direction.
proc scan_input {iterm} {
    return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "SI"}]
}

# The next load along the chain from a net: a scan input, or the input of
# the buffer at a scan output port, through any buffers and inverters that
# repair put on the way. Chains may invert anywhere, since SDFH has only QN.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[scan_input $iterm]} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach bterm [$output getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $iterm
                }
            }
            lappend nets $output
        }
    }
    error "scan: chain broken after net [$net getName]"
}

proc clock_net_of {inst} {
    return [[$inst findITerm CLK] getNet]
}

set relinked 0
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set iterm [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head_net [$iterm getNet]
    set flops {}
    while {[scan_input $iterm]} {
        set inst [$iterm getInst]
        lappend flops $inst
        set iterm [scan_successor [[$inst findITerm QN] getNet]]
    }
    set tail $iterm

    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [clock_net_of $inst] [list $inst {*}[centre $inst]]
    }
    set ys [lmap inst $flops {lindex [centre $inst] 1}]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set keyed {}
    dict for {net items} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
        set north [expr {$y > $middle}]
        set order [lsort -real -index 1 [expr {$north ? "-decreasing" : "-increasing"}] $items]
        lappend keyed [list $north [expr {$north ? -$x : $x}] $order]
    }
    set order {}
    foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
        lappend order {*}[lmap item [lindex $entry 2] {lindex $item 0}]
    }

    foreach inst $flops {
        lappend old_nets [[$inst findITerm SI] getNet]
        [$inst findITerm SI] disconnect
    }
    lappend old_nets [$tail getNet]
    $tail disconnect
    set net $head_net
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN "scan_order_${chain}_$index"]
        incr index
    }
    $tail connect $net
    incr relinked [llength $order]
    puts "scan: chain $chain threaded again through [llength $order] flops on [dict size $groups] clock nets"
}

# Buffers and inverters left without loads by the new links go.
set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    lappend old_nets [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "scan: $relinked flops threaded again, $removed buffers and inverters without loads removed"

global_connect
detailed_placement
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# Constraints on the built tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
report_clock_latency -digits 1 > $reports/cts_latency.rpt
foreach corner $repair_corners {
    puts [format "clock %s: mean arrival %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# Repair
# Setup and hold together at both corners; the SRAM inputs need hold
# buffers at every corner.
set_dont_use $dont_use
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Timing after repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
foreach corner $repair_corners {
    puts [format "timing func %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}
report_clock_skew -digits 1
report_worst_paths $reports/cts_worst_paths.tsv 20
report_design_area

# Checks
check_macros {R0}
check_supplies
check_constraints func $reports/cts_constraints_func.txt
save_stage cts
