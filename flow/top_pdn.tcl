# coney_ptm power grid: rails, M7 to M9 straps, bank and PLL connections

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
read_db $build_dir/floorplan.odb

# Supply nets
# The PLL has a supply of its own, and its ground is the core ground.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Core grid
# M7 straps reach the top's rows and the banks' M6 pins; M8 and M9 carry the
# current from the bumps. Vias from M2 and M6 to M7 and from M8 to M9 use wider cut
# pitches than pdngen's own, which break the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 4}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: their M6 straps meet the top's M7
define_pdn_grid -macro -cells $bank_master -name bank -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# Spine
# pdngen joins every M2 rail to every M7 strap it crosses with a stack of
# vias, whose pads on M3 to M6 shut the vertical tracks under the strap in
# each row. Where the spine meets a channel or a strip, every wire into a
# bank row's pins passes, so the stacks there go, and the rails take their
# supply from the stacks further along the channel. In the strips
# above and below the banks the rows within the stack clearance of the
# banks' edge lose them too. The short rows of the clock tree in the spine
# keep theirs.
set block [ord::get_db_block]
set banks [instances_of $bank_master]
set spine_x0 [[[lindex $banks 0] getBBox] xMax]
set spine_x1 [[[lindex $banks 1] getBBox] xMin]
set stack_layers {M3 M4 M5 M6}
set banks_y0 [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] yMin}]] 0]
set banks_y1 [lindex [lsort -integer [lmap bank $banks {[$bank getBBox] yMax}]] end]
set clearance [um_to_dbu $stack_clearance]
set wide_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_x0 || [$box xMax] <= $spine_x1} continue
  if {[$box yMin] >= $banks_y1 + $clearance || [$box yMax] <= $banks_y0 - $clearance} continue
  lappend wide_rows [list [$box yMin] [$box yMax]]
}
# The straps that cross the spine's own rows keep their stacks in the
# channels, since the rails of a channel's mouth otherwise reached a VSS
# stack only 14 to 18 um away along the channel, and the mouths' repeaters
# gave the die's largest drop. Those columns are closed to wires along the
# spine by the stacks beside the banks already.
set short_x0 $spine_x1
set short_x1 $spine_x0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} continue
  set short_x0 [expr {min($short_x0, [$box xMin])}]
  set short_x1 [expr {max($short_x1, [$box xMax])}]
}
set channels {}
foreach lower $banks {
  set top [[$lower getBBox] yMax]
  set bottom ""
  foreach upper $banks {
    set y [[$upper getBBox] yMin]
    if {$y > $top && ($bottom eq "" || $y < $bottom)} {
      set bottom $y
    }
  }
  if {$bottom ne ""} {
    lappend channels [list $top $bottom]
  }
}
set channels [lsort -unique $channels]

# The strips keep them too, but for the head's mouth, where the spine's
# wires turn into the head strip and the first routing call left its
# violations: with the strips bare, the south strip's repeaters and the head
# strip's far rows gave the largest VSS drops (1.86 and 1.61%).
lappend channels [list [[$block getDieArea] yMin] $banks_y0]
lappend channels [list [expr {$banks_y1 + [um_to_dbu $head_mouth_depth]}] [[$block getDieArea] yMax]]

set removed 0
set kept 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre < $spine_x0 || $centre > $spine_x1} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in_wide_row 0
      foreach span $wide_rows {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set in_wide_row 1
          break
        }
      }
      if {!$in_wide_row} continue
      if {$centre > $short_x0 && $centre < $short_x1} {
        set in_channel 0
        foreach span $channels {
          if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
            set in_channel 1
          }
        }
        if {$in_channel} {
          incr kept
          continue
        }
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lindex $layers 0] eq "M1" || [lindex $layers 1] eq "M8"} continue
      } elseif {[[$box getTechLayer] getName] ni $stack_layers} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "spine: $removed via stack shapes between M2 and M7 removed, $kept kept in the channels"

# PLL ground
# pdngen keeps every core strap off the PLL, so its VSS stripes on M9 are
# carried south past its edge to the nearest core VSS strap on M8 and joined
# there by the same via array that pdngen puts between M8 and M9. A stripe
# whose path would touch an M9 strap of another net is left out. Single V8
# cuts at the grid's pitch broke the cut spacing rules. Each wire covers its
# stripe to the PLL's far edge, where a VSS bump lands on it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pll [lindex [instances_of $pll_master] 0]
if {[$pll getOrient] ne "R0"} {
  error "the PLL ground join expects u_pll in R0"
}
lassign [$pll getOrigin] pll_x pll_y
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vss [$block findNet VSS]
set m9_blockers {}
set m9_ground {}
set bridge_overlap [um_to_dbu 0.1]
set m8_ground {}
set ground_vias {}
set via89 ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
          if {$via89 eq ""} {
            set via89 [$box getBlockVia]
            lassign [$box getViaXY] via_x via_y
            set via_dx [expr {$via_x - ([$box xMin] + [$box xMax]) / 2}]
            set via_dy [expr {$via_y - ([$box yMin] + [$box yMax]) / 2}]
          }
          if {$net eq $vss} {
            lappend ground_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        continue
      }
      if {[$box getTechLayer] eq $m9 && $net ne $vss} {
        lappend m9_blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$box getTechLayer] eq $m9 && $net eq $vss} {
        lappend m9_ground [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$box getTechLayer] eq $m8 && $net eq $vss && [$box yMax] <= $pll_y} {
        lappend m8_ground [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$via89 eq ""} {
  error "pdngen made no via between M8 and M9"
}
set spacing [um_to_dbu 0.5]
set joined 0
set ground_wire [odb::dbSWire_create $vss ROUTED]
foreach mpin [[[$pll getMaster] findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[$shape getTechLayer] ne $m9} continue
    set x0 [expr {$pll_x + [$shape xMin]}]
    set x1 [expr {$pll_x + [$shape xMax]}]
    set strap ""
    foreach box $m8_ground {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1 && ($strap eq "" || $by1 > [lindex $strap 3])} {
        set strap $box
      }
    }
    if {$strap eq ""} continue
    set y0 [lindex $strap 1]
    set y1 [expr {$pll_y + [$shape yMax]}]
    set clear 1
    foreach box $m9_blockers {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 + $spacing && $bx1 > $x0 - $spacing && $by0 < $y1 && $by1 > $y0} {
        set clear 0
      }
    }
    if {!$clear} continue
    odb::dbSBox_create $ground_wire $m9 $x0 $y0 $x1 $y1 STRIPE

    # A core VSS strap on M9 that stops short of the stripe, closer than
    # the spacing rule allows, is carried on to meet it.
    foreach box $m9_ground {
      lassign $box bx0 by0 bx1 by1
      set gap_y0 [expr {max($by0, $y0)}]
      set gap_y1 [expr {min($by1, $y1)}]
      if {$gap_y1 <= $gap_y0} continue
      if {$bx1 < $x0 && $x0 - $bx1 < $spacing} {
        odb::dbSBox_create $ground_wire $m9 [expr {$bx1 - $bridge_overlap}] $gap_y0 \
          [expr {$x0 + $bridge_overlap}] $gap_y1 STRIPE
      } elseif {$bx0 > $x1 && $bx0 - $x1 < $spacing} {
        odb::dbSBox_create $ground_wire $m9 [expr {$x1 - $bridge_overlap}] $gap_y0 \
          [expr {$bx0 + $bridge_overlap}] $gap_y1 STRIPE
      }
    }

    # Where a core VSS strap on M9 already meets the M8 strap under the
    # stripe, its own vias join them, and a second array would cut into them.
    set joined_there 0
    foreach box $ground_vias {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < [lindex $strap 3] && $by1 > [lindex $strap 1]} {
        set joined_there 1
      }
    }
    if {!$joined_there} {
      odb::dbSBox_create $ground_wire $via89 [expr {($x0 + $x1) / 2 + $via_dx}] \
        [expr {([lindex $strap 1] + [lindex $strap 3]) / 2 + $via_dy}] STRIPE
    }
    incr joined
  }
}
if {$joined == 0} {
  error "no VSS stripe of the PLL could be joined to the core ground"
}
puts "PLL ground: $joined VSS stripes joined to the core M8 ground"

# PLL supply
# VDD_PLL has no grid of its own: its bump lands on the PLL's M9 stripes. A
# supply wire over each stripe gives the net wiring there, where sign-off
# places the bump's feed points.
set landing_wire [odb::dbSWire_create [$block findNet VDD_PLL] ROUTED]
set stripes 0
foreach mpin [[[$pll getMaster] findMTerm VDD_PLL] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[$shape getTechLayer] ne $m9} continue
    odb::dbSBox_create $landing_wire $m9 [expr {$pll_x + [$shape xMin]}] \
      [expr {$pll_y + [$shape yMin]}] [expr {$pll_x + [$shape xMax]}] \
      [expr {$pll_y + [$shape yMax]}] STRIPE
    incr stripes
  }
}
if {$stripes == 0} {
  error "the PLL has no VDD_PLL stripe on M9"
}

# Every shape of each supply joined, the PLL's own pins and the banks' included.
# The bumps come in only at sign-off, so the nets have no terminals here.
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
