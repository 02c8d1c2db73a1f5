# Hold and antenna repair at global route, at the slow and fast corners

set build $::env(BUILD)
set reports $build/reports
read_db $build/grt_setup.odb
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(SYNTH_DONT_USE)
source $::env(FLOW_DIR)/scripts/route_layers.tcl

# The routes of the setup session are made again; the macro obstructions are in the database.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion_hold.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

global_connect
estimate_parasitics -global_routing
report_stage grt
write_guides $build/route.guide
write_db $build/grt.odb
