# Constraints of one mode as sign-off reads them (constraints/MODE.sdc on the final database, the
# clocks propagated), written out flat in a session of its own

set build $::env(BUILD)
set mode $::env(HANDOFF_MODE)
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
source $::env(FLOW_DIR)/scripts/libs.tcl
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/spirula_$mode.sdc
puts "handoff: constraints of mode $mode, [llength [all_clocks]] clocks"
