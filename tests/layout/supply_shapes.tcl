# Writes every wire shape of the supply nets (with the metal of their vias), and the supply pin
# shapes of every instance, as
# "net layer x0 y0 x1 y1" in um, for tests/layout/current_density.py
# (env SHAPES_ODB: the database; SHAPES_OUT: the file; SHAPES_NETS: the nets)

read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES_OUT) w]
proc emit {out net layer x0 y0 x1 y1} {
  global dbu
  puts $out [format "%s %s %.4f %.4f %.4f %.4f" $net $layer \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}
# a rectangle turned about the origin by a LEF orientation
proc turn {orient x0 y0 x1 y1} {
  set points {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch $orient {
      R0    { lappend points $x $y }
      R90   { lappend points [expr {-$y}] $x }
      R180  { lappend points [expr {-$x}] [expr {-$y}] }
      R270  { lappend points $y [expr {-$x}] }
      MY    { lappend points [expr {-$x}] $y }
      MX    { lappend points $x [expr {-$y}] }
      MXR90 { lappend points $y $x }
      MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
      default { error "shapes: unknown orientation $orient" }
    }
  }
  lassign $points ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

foreach name $::env(SHAPES_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shapes: no net $name"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # the metal that a via array lands on, above and below its cuts
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          emit $out $name [$layer getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
            [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
          incr count
        }
        continue
      }
      emit $out $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  # pins of every instance on the net (cells, macros, pads and bond pads), turned by the
  # instance's orientation and moved to its place
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set bbox [$inst getBBox]
    set outline [turn $orient 0 0 [$master getWidth] [$master getHeight]]
    set dx [expr {[$bbox xMin] - [lindex $outline 0]}]
    set dy [expr {[$bbox yMin] - [lindex $outline 1]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
        lassign [turn $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        emit $out $name [[$box getTechLayer] getName] [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
          [expr {$x1 + $dx}] [expr {$y1 + $dy}]
        incr count
      }
    }
  }
  puts "shapes: $name $count shapes"
}
close $out
