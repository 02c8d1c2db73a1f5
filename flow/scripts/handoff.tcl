# Hand-off views of the final chip: abstract, netlist, constraints and parasitics

set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
source $::env(FLOW_DIR)/scripts/libs.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $handoff/spirula.lef
write_verilog $handoff/spirula.v
write_verilog -include_pwr_gnd $handoff/spirula_power.v
write_sdc -no_timestamp $handoff/spirula.sdc
foreach corner {slow typ fast} {
  file copy -force $build/final_$corner.spef $handoff/spirula_$corner.spef
}
