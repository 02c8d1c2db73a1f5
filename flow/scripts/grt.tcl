# Global route and repair on its parasitics at the slow corner (make runs this stage with
# STA_CORNERS=slow); hold and antenna repair follow in grt_hold.tcl with both corners

set build $::env(BUILD)
set reports $build/reports
read_db $build/cts.odb
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(SYNTH_DONT_USE) sg13g2_dlygate*]
source $::env(FLOW_DIR)/scripts/route_layers.tcl

# Over the macros
# Signal wires over the SRAMs collided with their Metal4 supply pins and with the Metal5 straps and
# vias that join them, and detailed routing could not take them off. Signals go around the macros.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer $::env(GRT_MACRO_BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Diodes at the macros: each input pin of a macro, and each gate that a macro drives, gets a diode
# beside it before routing (flow/scripts/macro_diodes.tcl)
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
macro_diodes grt
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_routed

# slew, capacitance and timing on the routed wires
# The test controls are constant in mode func, and repair_design passes constant nets by. They
# switch in the test modes (scan_en drives every clock gate), so their slew and fanout are
# repaired with the case analysis lifted, and the constraints are read again after.
source [file join [file dirname $::env(FUNC_SDC)] test_controls.tcl]
foreach pin [concat $test_mode_pin $extest_pin $bsr_drive_pin] {
  unset_case_analysis $pin
}
# Weak gates on long wires read 1.6 ns worse extracted than on global routes (run r14), so the
# slew is held to the ECO's limit already here. That pass runs on Steiner estimates first: on
# global-route parasitics each new repeater routes its nets again (FastRoute's whole overflow check
# for every one), and the pass had not finished its first iteration after 26 minutes (run r15).
# The pass on the global routes then finds only the nets whose routes detour. The nets that the
# first pass makes have no routes, and an incremental route over them crashed the detailed placer
# (SIGSEGV in GlobalRouter::addDirtyNet), so the chip is routed again whole after it.
set_max_transition $::env(GRT_MAX_SLEW) [current_design]
estimate_parasitics -placement
repair_design -cap_margin $::env(GRT_CAP_MARGIN) -slew_margin $::env(GRT_SLEW_MARGIN)
detailed_placement
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion_steiner.rpt
estimate_parasitics -global_routing
report_stage grt_steiner_repair
repair_design -cap_margin $::env(GRT_CAP_MARGIN) -slew_margin $::env(GRT_SLEW_MARGIN)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt_setup
write_db $build/grt_setup.odb
