# macro outputs of the final database with their load at slow and the distance to their farthest load
# (from the project root: ODB=... SPEF=...slow.spef openroad -exit runs/d07/macro_outputs.tcl)
set libs [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]
foreach l $libs { read_liberty $l }
read_db $::env(ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  puts [format "MACRO %s %s (%.1f %.1f %.1f %.1f) %s" [$inst getName] [[$inst getMaster] getName] [expr [$b xMin]/1000.0] [expr [$b yMin]/1000.0] [expr [$b xMax]/1000.0] [expr [$b yMax]/1000.0] [$inst getOrient]]
  foreach it [$inst getITerms] {
    if {[$it getIoType] ne "OUTPUT"} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set spin [get_pins "[$inst getName]/[[$it getMTerm] getName]"]
    sta::redirect_string_begin; report_net -digits 5 [get_full_name [get_nets -of_objects $spin]]; set r [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)} $r all c]} { error "no capacitance for [$inst getName]/[[$it getMTerm] getName]" }
    lassign [$it getAvgXY] ok px py
    set far 0; set loads {}
    foreach o [$net getITerms] {
      if {$o eq $it} continue
      lassign [$o getAvgXY] ok x y
      set d [expr {(abs($x-$px)+abs($y-$py))/1000.0}]
      if {$d > $far} { set far $d }
      lappend loads [[$o getInst] getName]
    }
    puts [format "OUT %s/%s %.2f fF far %.0f um loads %s" [$inst getName] [[$it getMTerm] getName] [expr $c*1000] $far $loads]
  }
}
