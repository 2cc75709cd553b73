# coney_ptm floorplan: die, bank columns, PLL corner, keep-out, rows and taps

source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] top_procs.tcl]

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
read_verilog $top_netlist
link_design coney_ptm

set block [ord::get_db_block]

# Macro sizes
set banks [instances_of $bank_master]
set plls [instances_of $pll_master]
if {[llength $banks] != 2 * $bank_rows || [llength $plls] != 1} {
  error "expected [expr {2 * $bank_rows}] banks and one PLL, found [llength $banks] and [llength $plls]"
}
set pll [lindex $plls 0]
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $pll_master] pll_width pll_height

# Die
# The bank columns stand flush with the west and east edges, so the width is
# two banks and the spine, 2 x 146.34 + 12 = 304.68 um, rounded up to
# whole sites so that the east column lies inside the rows. The height is the
# south strip, four bank rows with three channels, and the head strip:
# 10 + 4 x 121.5 + 3 x 12 + 50 = 582 um, rounded up to whole rows. The
# rows stop short of the north and south edges by the edge margin, so that
# the rails, the cells of the outer rows and the straps' ends stay inside
# the die. The banks reach the west and east edges, since all their shapes
# lie inside their outlines.
# Bank origins sit on the M4 track pitch so that their pins meet the top's
# tracks, rounded so that no channel grows beyond its planned width.
set m4_pitch 0.048
set row_height [site_height $site]
set site_width [site_width $site]
set east_x [expr {$bank_width + $spine_width}]
set die_width [snap_up [expr {$east_x + $bank_width}] $site_width]
set row_y {}
set y [snap_up [expr {$die_edge_margin + $south_height}] $m4_pitch]
for {set row 0} {$row < $bank_rows} {incr row} {
  set row_y [linsert $row_y 0 $y]
  set y [snap_down [expr {$y + $bank_height + $channel_height}] $m4_pitch]
}
set head_bottom [expr {[lindex $row_y 0] + $bank_height}]
set core_top [expr {$die_edge_margin + [snap_up [expr {$head_bottom + $head_height - $die_edge_margin}] $row_height]}]
set die_height [expr {$core_top + $die_edge_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $die_edge_margin $die_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Bank columns
# Even banks form the west column and are mirrored, so that their pins face
# the spine; bank 2r and 2r+1 form row r, counted from the north.
foreach bank $banks {
  set index [instance_index $bank]
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list 0 [lindex $row_y $row]] \
      -orientation MY -exact
  } else {
    place_macro -macro_name [$bank getName] -location [list $east_x [lindex $row_y $row]] \
      -orientation R0 -exact
  }
  $bank setPlacementStatus FIRM
}

# PLL in the northeast corner of the rows, with its keep-out
# Its origin sits on the M4 and M5 track pitch, as its pins need.
set pll_x [snap_down [expr {$die_width - $pll_width}] $m4_pitch]
set pll_y [snap_down [expr {$core_top - $pll_height}] $m4_pitch]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
set keepout [list [expr {$pll_x - $pll_keepout}] [expr {$pll_y - $pll_keepout}] \
  $die_width $die_height]
create_blockage -region $keepout

# No wire of another net over the PLL: a blockage on every layer, inset by a
# pin depth so that the PLL's own pins stay reachable from outside
set inset 0.5
foreach layer [routing_layer_names] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um_to_dbu [expr {$pll_x + $inset}]] [um_to_dbu [expr {$pll_y + $inset}]] \
    [um_to_dbu [expr {$pll_x + $pll_width - $inset}]] [um_to_dbu [expr {$pll_y + $pll_height - $inset}]]
}

# Rows and taps
# Rows inside the keep-out are cut before the taps go in, since a tap or an
# endcap there would break the keep-out.
lassign [lmap value $keepout {um_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0} continue
  set site_dbu [[$row getSite] getWidth]
  set sites [expr {($keep_x0 - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $site_dbu
  }
}

# Spine
# The spine beside a bank row holds no cells. Each bank row puts some 570
# pins on the spine, whose 12 um carry about 770 vertical tracks on M3, M5
# and M7, so the spine beside the banks is left to the wires into those
# pins; repeaters and registers stand in the channels and strips, where the
# buses turn onto M7 over the bank columns. With cells there, some 1,900
# nets had pins in each stretch of spine, which global routing could not
# take out. The rows there go, but for two rows at each point of the clock
# tree, which is balanced by its wire lengths and needs its buffers there.
lassign [master_size $bank_master] bank_width bank_height
set clock_pin_y ""
foreach mpin [[[[ord::get_db] findMaster $bank_master] findMTerm clk] getMPins] {
  foreach shape [$mpin getGeometry] {
    set clock_pin_y [dbu_to_um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }
}
set tap_y [lmap y [lrange $row_y 0 [expr {$bank_rows - 1}]] {expr {$y + $clock_pin_y}}]
set node_y {}
for {set pair 0} {$pair < $bank_rows} {incr pair 2} {
  lappend node_y [expr {([lindex $tap_y $pair] + [lindex $tap_y [expr {$pair + 1}]]) / 2}]
}
set clock_points [concat $tap_y $node_y [expr {([lindex $node_y 0] + [lindex $node_y end]) / 2}]]
set spine_x0 [um_to_dbu [expr {$bank_width + $bank_halo}]]
set spine_x1 [um_to_dbu [expr {$east_x - $bank_halo}]]
# A row within the banks' halo of a bank row's edge keeps only its stretch
# in the spine, an island of end caps, fill and rails right where the
# spine's wires turn into the channel or strip, and every violation of the
# first routing call stood along such an edge; those rows go too.
set bank_spans [lmap y [lrange $row_y 0 [expr {$bank_rows - 1}]] {
  list [um_to_dbu [expr {$y - $bank_halo}]] [um_to_dbu [expr {$y + $bank_height + $bank_halo}]]
}]
set islands 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  foreach span $bank_spans {
    if {[$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} continue
  set keep 0
  foreach y $clock_points {
    set point [um_to_dbu $y]
    if {[$box yMax] > $point - [$box dy] && [$box yMin] <= $point + [$box dy] / 2} {
      set keep 1
    }
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set site_dbu [$row_site getWidth]
  odb::dbRow_destroy $row
  if {$keep} {
    set x0 [expr {[lindex $origin 0] + (($spine_x0 - [lindex $origin 0] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($spine_x1 - $x0) / $site_dbu}]
    odb::dbRow_create $block $name $row_site $x0 [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
    incr islands
  }
}
puts "floorplan: spine beside the banks without rows, but $islands rows at [llength $clock_points] clock tree points"

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# The rows left in the spine are for the clock tree alone: a blockage keeps
# repair buffers off them until the tree's stage takes it away.
set spine_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} continue
  set free_x0 [$box xMin]
  set free_x1 [$box xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set tap [$inst getBBox]
    if {[$tap yMin] != [$box yMin] || [$tap xMax] <= [$box xMin] || [$tap xMin] >= [$box xMax]} continue
    if {[$tap xMin] - [$box xMin] < [$box xMax] - [$tap xMax]} {
      set free_x0 [expr {max($free_x0, [$tap xMax])}]
    } else {
      set free_x1 [expr {min($free_x1, [$tap xMin])}]
    }
  }
  create_blockage -region [list [dbu_to_um $free_x0] [dbu_to_um [$box yMin]] \
    [dbu_to_um $free_x1] [dbu_to_um [$box yMax]]]
  incr spine_rows
}
puts "floorplan: $spine_rows spine rows held for the clock tree"

# Clock root
# The PLL output drives one buffer, and the bypass mux follows it. The mux is
# whatever synthesis made of ptm_clock_mux: the cells between the buffer and
# the net of the bank clock pins.
set clock_buffers [lmap iterm [net_loads [[$pll findITerm clk_out] getNet]] {$iterm getInst}]
if {[llength $clock_buffers] != 1} {
  error "u_pll/clk_out drives [llength $clock_buffers] cells, not one clock buffer"
}
set clock_buffer [lindex $clock_buffers 0]
set buffer_net [[lindex [lmap iterm [$clock_buffer getITerms] {
  if {![$iterm isOutputSignal]} continue
  set iterm
}] 0] getNet]
set core_clock_net [[[lindex $banks 0] findITerm clk] getNet]
set mux_cells {}
set frontier [list [[net_driver $core_clock_net] getInst]]
while {[llength $frontier] > 0} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$inst in $mux_cells} continue
  lappend mux_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $buffer_net || [llength [$net getBTerms]] > 0} continue
    lappend frontier [[net_driver $net] getInst]
  }
  if {[llength $mux_cells] > 6} {
    error "clock mux cone from [$core_clock_net getName] is larger than six cells"
  }
}

# The buffer's input sits the planned distance west of clk_out, in the row of
# clk_out, outside the keep-out; the mux cells follow it to the west.
lassign [pin_centre [$pll findITerm clk_out]] clk_x clk_y
set row_y_dbu [um_to_dbu [snap_down $clk_y $row_height]]
set clock_row ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $row_y_dbu} {
    set clock_row $row
  }
}
if {$clock_row eq ""} {
  error "no row at the height of u_pll/clk_out"
}
set site_dbu [[$clock_row getSite] getWidth]
set east_dbu [expr {min([um_to_dbu [expr {$clk_x - $clock_buffer_distance}]] + \
  [[$clock_buffer getMaster] getWidth], $keep_x0)}]
foreach inst [list $clock_buffer {*}$mux_cells] {
  set x_dbu [free_site_west $clock_row [expr {$east_dbu - [[$inst getMaster] getWidth]}] \
    [[$inst getMaster] getWidth]]
  $inst setOrient [$clock_row getOrient]
  $inst setLocation $x_dbu $row_y_dbu
  $inst setPlacementStatus FIRM
  set east_dbu $x_dbu
}
lassign [pin_centre [lindex [lmap iterm [$clock_buffer getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}] 0]] buffer_x buffer_y
set clock_buffer_gap [expr {abs($clk_x - $buffer_x) + abs($clk_y - $buffer_y)}]
puts [format "clock buffer %s at %.3f um from u_pll/clk_out; mux cells %s" \
  [$clock_buffer getName] $clock_buffer_gap [lmap inst $mux_cells {$inst getName}]]
if {$clock_buffer_gap < 10.0 || $clock_buffer_gap > 15.0} {
  error "clock buffer is $clock_buffer_gap um from u_pll/clk_out, outside 10 to 15 um"
}

report_macro_positions
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
