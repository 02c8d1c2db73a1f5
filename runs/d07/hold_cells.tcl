# hold cells of a level: the stage that added each, its area, and the endpoint it delays
# (FLOWDIR=build/flow openroad -exit runs/d07/hold_cells.tcl)
set dir $::env(FLOWDIR)
set stages {cts grt route eco_setup eco_test final}
foreach s $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $dir/$s.odb
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set n [$inst getName]
    if {[string match hold* $n] || [string match eco_last_hold* $n]} { dict set names $n 1 }
  }
  set have($s) $names
  puts "STAGE $s [dict size $names]"
  if {$s ne "final"} { odb::dbDatabase_destroy $db }
}
set block [[$db getChip] getBlock]
proc endpoint {inst} {
  set seen 0
  while {$seen < 50} {
    incr seen
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out $it } }
    set net [$out getNet]
    set loads {}
    foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend loads $it } }
    if {[llength $loads] != 1} { return "fanout[llength $loads]:[[lindex $loads 0] getInst] " }
    set l [lindex $loads 0]
    set n [[$l getInst] getName]
    if {[string match hold* $n] || [string match eco_last_hold* $n]} { set inst [$l getInst]; continue }
    return "$n/[[$l getMTerm] getName]"
  }
}
set rows {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {!([string match hold* $n] || [string match eco_last_hold* $n])} continue
  set stage final
  foreach s $stages { if {[dict exists $have($s) $n]} { set stage $s; break } }
  set m [$inst getMaster]
  set area [expr {[$m getWidth] * [$m getHeight] / 1e6}]
  puts "HOLD $n [$m getName] $area $stage [endpoint $inst]"
}
