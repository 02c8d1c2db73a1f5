# Hold repair after the clock tree, at the slow and fast corners

set build $::env(BUILD)
read_db $build/cts_setup.odb
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which take a fraction of the buffers' area for
# the macros' data-in hold at the fast corner.
set_dont_use $::env(SYNTH_DONT_USE)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the tree and repair cells
global_connect

estimate_parasitics -placement
report_stage cts
write_db $build/cts.odb
write_sdc -no_timestamp $build/cts.sdc
