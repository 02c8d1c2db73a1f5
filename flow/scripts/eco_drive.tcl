# Setup on the extracted parasitics after the first ECO passes, at the slow corner alone
# (STA_CORNERS=slow): gates that drive the detours round the macros get strong buffers, then
# repair_timing. Extracted again after, in every case, for the hold pass.

set build $::env(BUILD)
set reports $build/reports
source $::env(FLOW_DIR)/scripts/eco_route.tcl
read_db $build/eco_test.odb
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(SYNTH_DONT_USE) sg13g2_dlygate*]
source $::env(FLOW_DIR)/scripts/route_layers.tcl
set block [ord::get_db_block]

set spef $build/route.spef
foreach earlier {eco_test eco_setup} {
  if {[file exists $build/$earlier.spef]} {
    set spef $build/$earlier.spef
    break
  }
}
read_spef -corner slow $spef
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "eco_drive: setup WNS %.3f ns on %s" $setup [file tail $spef]]

if {$setup < 0 && $::env(ECO_REPAIR)} {
  eco_snapshot

  # Slow drivers on failing paths
  # repair_timing on extracted parasitics could not rebuffer these nets (RSZ-0075 in run r12):
  # a weak gate drives a detour of up to 1 mm round a macro row with 3 ns of slew. Each output on
  # a failing path slower than the flow's slew gets a strong buffer beside its gate.
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(ECO_MAX_SLEW)} continue
      if {[lsearch -exact $drivers [get_full_name $pin]] < 0} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $drivers {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(DRIVE_BUFFER) -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$index -net_name eco_drive_${index}_net
    incr index
  }
  puts "eco_drive: $index slow drivers on failing paths buffered"

  # The new nets carry no extracted parasitics, so every net is estimated from placement for the
  # repair, and the result is judged only after extraction below.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  detailed_placement
  eco_reroute eco_drive
} else {
  puts "eco_drive: no setup repair needed"
}

write_db $build/eco_drive.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/eco_drive.spef
read_spef -corner slow $build/eco_drive.spef
puts [format "eco_drive: setup WNS %.3f ns extracted" [expr {[sta::worst_slack_cmd max] * 1e9}]]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1] {
  puts [format "eco_drive:   setup %.3f ns %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
