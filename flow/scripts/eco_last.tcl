# Hold pass of the ECO (eco.tcl with ECO_PASS=hold), then the last fixes in the same session on
# the final extraction: a delay cell at each endpoint still short of hold, a buffer beside each
# macro input over its own Liberty slew, and a buffer beside each macro output over its
# capacitance. Run r19 left one scan link 0.095 ns short of hold at the fast corner, seven SRAM
# data inputs up to 0.735 ns of slew at slow (0.595 allowed) and one SRAM output at 75 fF (64
# allowed), each a single pin that repair_timing and repair_design did not take.

source $::env(FLOW_DIR)/scripts/eco.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# endpoints short of hold at any loaded corner
# With both corners in one session, the divided clock takes the slow corner's latency up to its
# divider at the fast one too, and its registers read hold misses that a session of one corner,
# as sign-off times, does not show (r19: ten on sd_data_func and sd_valid_func, none at sign-off),
# so the divided clocks' endpoints are left to the hold pass.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  if {[get_full_name [get_property $path endpoint_clock]] in {sd_clk_div sd_clk}} continue
  set pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
  if {![[[$db_pin getInst] getMaster] isCore]} continue
  lappend hold_pins [get_full_name $pin]
}
set hold_pins [lsort -unique $hold_pins]

# macro pins over their limits, from the session's own check
set slew_pins {}
set cap_pins {}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_last_electrical.rpt
set handle [open $reports/eco_last_electrical.rpt]
set section ""
foreach line [split [read $handle] "\n"] {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section cap }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found name]} continue
  if {[catch {get_pins $name} pin] || [llength $pin] != 1} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isBlock]} continue
  if {$section eq "slew" && [get_property $pin direction] eq "input"} { lappend slew_pins $name }
  if {$section eq "cap" && [get_property $pin direction] eq "output"} { lappend cap_pins $name }
}
close $handle
set slew_pins [lsort -unique $slew_pins]
set cap_pins [lsort -unique $cap_pins]
puts "eco: last fixes: [llength $hold_pins] hold endpoints, [llength $slew_pins] macro inputs over their slew,\
  [llength $cap_pins] macro outputs over their capacitance"

# just outside the macro edge that holds the pin
proc beside_macro {db_pin} {
  set box [[$db_pin getInst] getBBox]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 4 * $dbu : [$box yMax] + 4 * $dbu}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

if {[llength $hold_pins] + [llength $slew_pins] + [llength $cap_pins] > 0} {
  eco_snapshot
  set index 0
  foreach name $hold_pins {
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [get_pins $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_last_hold_$index -net_name eco_last_hold_${index}_net
    incr index
  }
  foreach name $slew_pins {
    insert_buffer -buffer_cell $::env(FIX_BUFFER) -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [get_pins $name] -location [beside_macro [sta::sta_to_db_pin [get_pins $name]]] \
      -buffer_name eco_last_slew_$index -net_name eco_last_slew_${index}_net
    incr index
  }
  foreach name $cap_pins {
    set net [get_nets -of_objects [get_pins $name]]
    insert_buffer -buffer_cell $::env(FIX_BUFFER) -net [get_full_name $net] \
      -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location [beside_macro [sta::sta_to_db_pin [get_pins $name]]] \
      -buffer_name eco_last_cap_$index -net_name eco_last_cap_${index}_net
    incr index
  }
  detailed_placement
  eco_reroute eco_last $reports/eco_hold_drc.rpt
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  extract_corners $build/final
  report_stage final
}
