# Hand-off views of the final chip: abstract, netlists and parasitics. The constraints of each
# mode and the Liberty of each corner are written in sessions of their own.

set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
source $::env(FLOW_DIR)/scripts/libs.tcl

write_abstract_lef -bloat_occupied_layers $handoff/spirula.lef

# Two netlists: the logic alone, for simulation and timing, and every instance with its supplies,
# filler and decoupling cells too, for LVS and power
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/spirula.v
write_verilog -include_pwr_gnd $handoff/spirula_physical.v
puts "handoff: netlists without and with the physical-only cells ([join $physical {, }])"
foreach corner {slow typ fast} {
  file copy -force $build/final_$corner.spef $handoff/spirula_$corner.spef
}
