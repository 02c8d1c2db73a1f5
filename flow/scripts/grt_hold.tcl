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
# Hold is repaired on Steiner estimates and the chip routed again whole after it. On global-route
# parasitics every hold buffer routed its neighbourhood again (GlobalRouter::updateDirtyRoutes),
# and the pass had not ended after 25 minutes (run r16). Hold paths are short, the routed and
# extracted hold is judged again at routing, and the ECO repairs what is left there.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
# a delay cell ahead of a macro pin makes a new net there, which needs its own diode
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
macro_diodes grt_hold
detailed_placement
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion_hold.rpt
estimate_parasitics -global_routing
report_stage grt_held

# antennas
repair_antennas_held sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt
macro_diode_report $reports/grt_macro_diodes.txt

global_connect
estimate_parasitics -global_routing
report_stage grt
write_guides $build/route.guide
write_db $build/grt.odb
