# Core ring fed by the core supply pads, followpins, macro straps and the top-metal mesh

set build $::env(BUILD)
read_db $build/scan.odb
set_thread_count $::env(FLOW_THREADS)

# supplies of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# global_connect leaves the supply pins of dont_touch cells (the delay lines) open: free them for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) -core_offsets 4.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# and join the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Straps from the ring to the core supply pads
# The ring's -connect_to_pads joins none of them, because their supply shapes lie inside the pad
# (VDD on TopMetal2 23.5 to 38.5 um deep, VSS on TopMetal1 2 to 20 um deep), not on its edge.
# VDD is the outer ring, so only VSS straps cross the other supply, on the other layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set strap_spacing [expr {round(3.0 * $dbu)}]
set grid [$tech getManufacturingGrid]
set finger_width [expr {round($::env(PDN_PAD_STRAP_WIDTH) * $dbu)}]
set finger_gap [expr {round($::env(PDN_PAD_STRAP_GAP) * $dbu)}]

proc ring_side {net side} {
  set best {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
      set vertical [expr {[$shape getDY] > [$shape getDX]}]
      set key [switch $side n {expr {$vertical ? {} : [$shape yMax]}} s {expr {$vertical ? {} : -[$shape yMin]}} \
        e {expr {$vertical ? [$shape xMax] : {}}} w {expr {$vertical ? -[$shape xMin] : {}}}]
      if {$key ne {} && ($best eq {} || $key > [lindex $best 0])} {
        set best [list $key $box]
      }
    }
  }
  return [lindex $best 1]
}

# along-edge stretch of [low, high] free of other-net shapes on the layer across [near, far],
# widened by the layer's spacing so that the strap ends keep clear as well
proc free_stretch {net layer side low high near far} {
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set blocked {}
  foreach other {VDD VSS} {
    if {$other eq $net} {
      continue
    }
    foreach swire [[[ord::get_db_block] findNet $other] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {$side in {n s}} {
          lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] a0 a1 n0 n1
        } else {
          lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] a0 a1 n0 n1
        }
        if {$n1 + $space > $near && $n0 - $space < $far} {
          lappend blocked [list [expr {$a0 - $::strap_spacing}] [expr {$a1 + $::strap_spacing}]]
        }
      }
    }
  }
  set best {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span b0 b1
    if {$b1 <= $start || $b0 >= $high} {
      continue
    }
    if {$b0 > $start && ($best eq {} || $b0 - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $b0]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$high > $start && ($best eq {} || $high - $start > [lindex $best 1] - [lindex $best 0])} {
    set best [list $start $high]
  }
  return $best
}

# A strap wider than 30 um needs slits (Slt.c), so it is drawn as fingers across [low, high].
# Same-net shapes already in the stretch, such as the ring's own connections to the pad supply
# bus, are kept, and the fingers stay a gap away from them so that nothing merges into a wide shape.
# Shapes up to a gap beyond the stretch count too, because a finger edge closer than the layer's
# spacing to a core stripe leaves a notch (TM2.b).
proc strap_fingers {net layer side low high near far} {
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set kept {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer || [$shape getWireShapeType] eq "RING"} {
        continue
      }
      if {$side in {n s}} {
        lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] a0 a1 n0 n1
      } else {
        lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] a0 a1 n0 n1
      }
      if {$n1 + $space > $near && $n0 - $space < $far && $a1 + $::finger_gap > $low && $a0 - $::finger_gap < $high} {
        lappend kept [list [expr {$a0 - $::finger_gap}] [expr {$a1 + $::finger_gap}]]
      }
    }
  }
  lappend kept [list $high $high]

  set fingers {}
  set start $low
  foreach span [lsort -integer -index 0 $kept] {
    lassign $span b0 b1
    set end [expr {min($b0, $high)}]
    set length [expr {$end - $start}]
    # too narrow for a column of vias
    if {$length >= 2 * $::dbu} {
      set pitch [expr {$::finger_width + $::finger_gap}]
      set count [expr {($length + $::finger_gap + $pitch - 1) / $pitch}]
      set width [expr {($length - ($count - 1) * $::finger_gap) / $count / $::grid * $::grid}]
      for {set i 0} {$i < $count - 1} {incr i} {
        set f0 [expr {$start + $i * ($width + $::finger_gap)}]
        lappend fingers [list $f0 [expr {$f0 + $width}]]
      }
      lappend fingers [list [expr {$end - $width}] $end]
    }
    set start [expr {max($start, $b1)}]
  }
  return $fingers
}

# TopVia2 cuts already placed on any net, in bins of 20 um
proc add_cut {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::cut_bin}]} {$i <= $x1 / $::cut_bin} {incr i} {
    for {set j [expr {$y0 / $::cut_bin}]} {$j <= $y1 / $::cut_bin} {incr j} {
      dict lappend ::cuts $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}

proc cut_free {x0 y0 x1 y1} {
  set space $::cut_space
  for {set i [expr {($x0 - $space) / $::cut_bin}]} {$i <= ($x1 + $space) / $::cut_bin} {incr i} {
    for {set j [expr {($y0 - $space) / $::cut_bin}]} {$j <= ($y1 + $space) / $::cut_bin} {incr j} {
      if {![dict exists $::cuts $i,$j]} {
        continue
      }
      foreach cut [dict get $::cuts $i,$j] {
        lassign $cut c0 d0 c1 d1
        set dx [expr {max($c0 - $x1, $x0 - $c1, 0)}]
        set dy [expr {max($d0 - $y1, $y0 - $d1, 0)}]
        if {$dx * $dx + $dy * $dy < $space * $space} {
          return 0
        }
      }
    }
  }
  return 1
}

set cut_layer [$tech findLayer TopVia2]
set cut_space [$cut_layer getSpacing]
foreach box [$top_via getBoxes] {
  if {[$box getTechLayer] eq $cut_layer} {
    set top_via_cut [$box getDX]
  }
}
set cut_bin [expr {20 * $dbu}]
set cuts [dict create]
set via_cuts [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      if {![dict exists $via_cuts $via]} {
        dict set via_cuts $via {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $cut_layer} {
            dict lappend via_cuts $via [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lassign [$shape getViaXY] x y
      foreach cut [dict get $via_cuts $via] {
        lassign $cut c0 d0 c1 d1
        add_cut [expr {$x + $c0}] [expr {$y + $d0}] [expr {$x + $c1}] [expr {$y + $d1}]
      }
    }
  }
}

# Via array over a box, returns the number of vias placed. A position within the cut spacing
# (TV2.b) of a cut already there, mostly from pdngen's own arrays at the ring, is left out.
proc add_vias {swire x0 y0 x1 y1} {
  set inset [expr {$::via_pitch / 2}]
  set half [expr {$::top_via_cut / 2}]
  set placed 0
  for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $::via_pitch} {
    for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $::via_pitch} {
      set cut [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      if {![cut_free {*}$cut]} {
        incr ::vias_left_out
        continue
      }
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
      add_cut {*}$cut
      incr placed
    }
  }
  return $placed
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

set joined 0
set finger_count 0
set vias_left_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set box [$inst getBBox]
  set die [$block getDieArea]
  set distances [list [expr {[$die yMax] - [$box yMax]}] n [expr {[$die xMax] - [$box xMax]}] e \
    [expr {[$box yMin] - [$die yMin]}] s [expr {[$box xMin] - [$die xMin]}] w]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]

  # core edge of the pad, the depth of its contact and the ring side to reach
  switch $side {
    n {set edge [$box yMin]; set sign 1; set low [$box xMin]; set high [$box xMax]}
    s {set edge [$box yMax]; set sign -1; set low [$box xMin]; set high [$box xMax]}
    e {set edge [$box xMin]; set sign 1; set low [$box yMin]; set high [$box yMax]}
    w {set edge [$box xMax]; set sign -1; set low [$box yMin]; set high [$box yMax]}
  }
  if {$net eq "VDD"} {
    set layer TopMetal2
    lassign {23.5 38.5 7.5 72.5} depth0 depth1 along0 along1
  } else {
    set layer [expr {$side in {n s} ? "TopMetal1" : "TopMetal2"}]
    lassign {2.0 20.0 5.0 75.0} depth0 depth1 along0 along1
  }
  set ring [ring_side $net $side]
  set ring_layer [lindex $ring 4]
  set ring [lrange $ring 0 3]
  set inner [expr {$side in {n s} ? ($sign > 0 ? [lindex $ring 1] : [lindex $ring 3]) : ($sign > 0 ? [lindex $ring 0] : [lindex $ring 2])}]
  set contact_far [expr {$edge + $sign * round($depth1 * $dbu)}]
  set contact_near [expr {$edge + $sign * round($depth0 * $dbu)}]
  set near [expr {min($inner, $contact_far)}]
  set far [expr {max($inner, $contact_far)}]
  set stretch [free_stretch $net $layer $side [expr {$low + round($along0 * $dbu)}] \
    [expr {$low + round($along1 * $dbu)}] $near $far]
  if {$stretch eq {} || [lindex $stretch 1] - [lindex $stretch 0] < 10 * $dbu} {
    error "no room for a strap from [$inst getName] to the $net ring"
  }
  set contact0 [expr {min($contact_near, $contact_far)}]
  set contact1 [expr {max($contact_near, $contact_far)}]

  # fingers, each with its own vias
  set pad_vias 0
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set fingers [strap_fingers $net $layer $side {*}$stretch $near $far]
  if {$fingers eq {}} {
    error "no room for a finger from [$inst getName] to the $net ring"
  }
  foreach finger $fingers {
    lassign $finger f0 f1
    if {$side in {n s}} {
      set strap [list $f0 $near $f1 $far]
      set contact [list $f0 $contact0 $f1 $contact1]
    } else {
      set strap [list $near $f0 $far $f1]
      set contact [list $contact0 $f0 $contact1 $f1]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
    if {$ring_layer ne $layer} {
      set placed [add_vias $swire {*}[overlap $strap $ring]]
      if {$placed == 0} {
        error "no room for a via from a finger of [$inst getName] to the $net ring"
      }
      incr pad_vias $placed
    }
    if {$net eq "VSS" && $layer eq "TopMetal2"} {
      set placed [add_vias $swire {*}$contact]
      if {$placed == 0} {
        error "no room for a via from a finger of [$inst getName] to its pad contact"
      }
      incr pad_vias $placed
    }
    incr finger_count
  }
  puts "pdn: [$inst getName] joined by [llength $fingers] fingers and $pad_vias TopVia2"
  incr joined
}
puts "pdn: $joined core supply pads joined to the ring by $finger_count fingers,\
  $vias_left_out via positions left out for the TopVia2 spacing"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
