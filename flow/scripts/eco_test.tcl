# ECO test pass (ECO_PASS=test, eco.tcl) and its last single-pin fixes: the hold endpoints of
# mode capture that repair_timing leaves below ECO_HOLD_MARGIN (RSZ-0064: one scan link at
# -0.349 ns in this flow's first run of the pass) each get a delay cell at the pin, then the
# nets are routed again and judged on the new extraction, up to FIX_LAST_ROUNDS times.

source $::env(FLOW_DIR)/scripts/eco.tcl

set dbu [$block getDbUnitsPerMicron]
set previous $reports/eco_test_drc.rpt
set index 0
for {set round 1} {$round <= $::env(FIX_LAST_ROUNDS)} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
      puts [format "eco_test: round %d, hold %.3f ns at port %s, left" $round [get_property $path slack] \
        [get_full_name $pin]]
      continue
    }
    puts [format "eco_test: round %d, hold %.3f ns at %s" $round [get_property $path slack] [get_full_name $pin]]
    lappend pins [get_full_name $pin]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    puts "eco_test: round $round, every hold endpoint of mode capture at or above the margin"
    break
  }
  eco_snapshot
  unset_dont_use [get_lib_cells */$::env(FIX_HOLD_CELL)]
  foreach name $pins {
    # at the flop, or at a macro pin, where legalisation moves it beside the macro
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$db_pin getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [get_pins $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_test_hold_$index -net_name eco_test_hold_${index}_net
    incr index
  }
  set_dont_use [get_lib_cells */$::env(FIX_HOLD_CELL)]
  detailed_placement
  eco_reroute eco_test_last_$round $previous
  set previous $reports/eco_test_last_${round}_drc.rpt
  drop_spefs $build/eco_test
  write_db $build/eco_test.odb
  extract_corners $build/eco_test
}
puts "eco_test: $index delay cells at single pins"
