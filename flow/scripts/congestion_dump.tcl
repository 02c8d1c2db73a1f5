# Global-route usage over capacity of every gcell and routing layer of a database, written as a
# table for congestion_map.py (a row a gcell: column, row, then usage and capacity a layer)

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion: no gcell grid in $::env(CONGESTION_DB)"
  exit 1
}
set layers {}
foreach name [split $::env(CONGESTION_LAYERS) " "] {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $::env(CONGESTION_TABLE) w]
puts $out "# die [[$block getDieArea] xMax] [[$block getDieArea] yMax] dbu [$block getDbUnitsPerMicron]"
puts $out "# x [join $xs ,]"
puts $out "# y [join $ys ,]"
puts $out "# layers $::env(CONGESTION_LAYERS)"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "# macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set row [list $i $j]
    foreach layer $layers {
      lappend row [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]
    }
    puts $out [join $row " "]
  }
}
close $out
puts "congestion: [llength $xs] x [llength $ys] gcells, [llength $layers] layers"
