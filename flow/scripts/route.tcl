# Detailed route, antenna repair, fill cells, extracted timing

set build $::env(BUILD)
set reports $build/reports
read_db $build/grt.odb
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)

set route_args [list -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args

# Antennas again on the final wires: each round adds diodes and routes them.
set round 0
while {[check_antennas] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
  repair_antennas_held sg13g2_antennanp
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/route_antennas.rpt

# Plain fill cells only, after the antenna diodes have found their places. The kit's decap cells
# break M1.b beside some neighbours.
filler_placement $::env(DRT_FILL_CELLS)
global_connect
check_placement -verbose
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

extract_corners $build/route
report_stage route [list drc [drt::detailed_route_num_drvs]]
