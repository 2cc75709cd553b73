# ptm_bank scan stitch: four chains by location, and the scan enable tree

source flow/bank_settings.tcl
source flow/bank_common.tcl

open_stage global_place
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]

# Items {object x y} in snake order: strips of the given height from south
# to north, east along the even strips and west along the odd ones, so a
# list that fills an even number of strips ends near where it starts.
proc snake {items strip_height} {
    set ys [lmap item $items {lindex $item 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set span [expr {[tcl::mathfunc::max {*}$ys] - $low + 1e-3}]
    set strips [expr {max(2, 2 * round($span / $strip_height / 2.0))}]
    set keyed {}
    foreach item $items {
        set strip [expr {min($strips - 1, int(([lindex $item 2] - $low) / $span * $strips))}]
        set x [lindex $item 1]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Chains
# The scan flops are cut into four bands of equal count from south to
# north, and each band is threaded as a snake from the west edge and back,
# where its scan_in and scan_out pins are. SDFH has only QN, so every flop
# inverts the data shifted through it.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: only $count scan flops"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set order [snake $band $scan_strip_height]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    foreach item $order {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN "scan_link_${chain}_$index"]
        incr index
    }

    # The last flop drives the scan output, which gets its port buffer with
    # the others; the constant that the RTL put on the port goes, with its
    # driver and that driver's tie cell.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan: scan_out\[$chain\] is read inside the bank"
        }
        set driver [$iterm getInst]
        set inputs [lmap input [$driver getITerms] {
            expr {[$input isInputSignal] ? [$input getNet] : "NULL"}
        }]
        odb::dbInst_destroy $driver
        foreach input_net [lsearch -all -inline -not -exact $inputs NULL] {
            if {[llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
                set source [[lindex [$input_net getITerms] 0] getInst]
                if {[string match TIE* [[$source getMaster] getName]]} {
                    odb::dbInst_destroy $source
                    odb::dbNet_destroy $input_net
                }
            }
        }
    }
    $port disconnect
    odb::dbNet_destroy $old_net
    $port connect $net
    puts "scan: chain $chain has [llength $order] flops"
}

# Scan enable tree
# Every SE pin, those of the clock gates included, hangs on a tree of
# buffers of at most scan_en_fanout loads each, built from local groups in
# snake order, with one buffer at the port.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    $iterm disconnect
}
foreach item $flops {
    set inst [lindex $item 0]
    lappend loads [list [$inst findITerm SE] {*}[lrange $item 1 2]]
}
set enable_master [$db findMaster $scan_en_buffer]
set level 0
set strip $scan_strip_height
set fanout $scan_en_fanout
while {[llength $loads] > 1} {
    set groups {}
    set ordered [snake $loads $strip]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        lappend groups [lrange $ordered $first [expr {$first + $fanout - 1}]]
    }
    set loads {}
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set name "scan_en_buf_${level}_$index"
        set buffer [new_buffer $enable_master $name $x $y]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan: scan enable level $level has [llength $groups] buffers"
    incr level
    set strip [expr {$strip * 3}]
    set fanout $scan_en_upper_fanout
}
[lindex $loads 0 0] connect $enable_net

global_connect
save_stage scan_stitch
