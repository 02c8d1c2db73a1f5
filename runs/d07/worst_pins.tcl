# worst ten pins of each kind (capacitance, slew, fanout) at slow with one SPEF
# (from the project root: ODB=... SPEF=... openroad -exit runs/d07/worst_pins.tcl)
set libs [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]
foreach l $libs { read_liberty $l }
read_db $::env(ODB)
if {[info exists ::env(CUTS)]} { foreach {layer ohms} $::env(CUTS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms } }
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set corner [sta::cmd_scene]
set caps {}; set slews {}; set fans {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set d [lindex $drivers 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $d]]
  if {[[$inst getMaster] isPad]} continue
  lappend caps [list [expr {[$net capacitance $corner max]*1e15}] [get_full_name $d]]
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_antenna* [[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] getName]]} { incr loads }
  }
  lappend fans [list $loads [get_full_name $d]]
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isCore] && ![$master isBlock]} continue
  set s [get_property $pin slew_max]
  if {$s eq "" || $s eq "INF"} continue
  lappend slews [list [expr {$s*1000}] [get_full_name $pin]]
}
foreach {kind list} [list cap $caps slew $slews fanout $fans] {
  foreach e [lrange [lsort -real -decreasing -index 0 $list] 0 9] { puts [format "%s %.3f %s" $kind {*}$e] }
}
