# Hold pass of the ECO (eco.tcl with ECO_PASS=hold), then the last fixes in the same session on
# the final extraction: delay cells ahead of the clock pin of a register at a port whose clock
# comes early, a delay cell at each endpoint still short of hold, a buffer beside each macro input
# over its own Liberty slew, and a buffer beside each macro output over its capacitance. Run r19 left one scan link 0.095 ns short of hold at the fast corner, seven SRAM
# data inputs up to 0.735 ns of slew at slow (0.595 allowed) and one SRAM output at 75 fF (64
# allowed), each a single pin that repair_timing and repair_design did not take.

source $::env(FLOW_DIR)/scripts/eco.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot_taken 0

# Registers at ports whose clock comes early
# Sign-off holds the clock pin of each register on a port path to within 0.5 ns of the mean
# arrival of its clock at every corner (the bar with macros). The tree gives the ungated registers
# of clk a branch of their own that reaches them some 0.6 ns before the gated ones: in run r20
# u_core.stat_fault_func reached its clock pin at 2.522 ns at the slow corner against a mean of
# 3.134, the only miss of sign-off's clocks check. Each such register gets delay cells ahead of
# its clock pin, the largest of FIX_PORT_CELLS that does not take it past the mean by more than
# FIX_PORT_SKEW, until it lies within FIX_PORT_SKEW of the mean. Both of its neighbours in time
# are then timed again: the hold fixes below take any data pin that the later clock leaves short.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc path_clock {path property} {
  set clock [get_property $path $property]
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_full_name $clock]}]
}
# the register that launches the worst path to each output port, where that path starts at the
# clock (the clocks here have no synchronous inputs: their inputs are synchronised or held)
proc port_registers {clock} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set registers {}
  foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {[llength $path] != 1 || [path_clock $path startpoint_clock] ne $clock} continue
    set cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {![dict exists $clock_pins $cell]} continue
    if {[[[sta::sta_to_db_inst [get_cells $cell]] getMaster] isBlock]} continue
    lappend registers [dict get $clock_pins $cell]
  }
  return [lsort -unique $registers]
}
set early_pins {}
foreach clock $::env(FIX_PORT_CLOCKS) {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [clock_arrival $pin]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  foreach name [port_registers $clock] {
    set arrival [clock_arrival [get_pins $name]]
    puts [format "eco: port register %s of %s, clock at %.3f ns, mean %.3f" $name $clock $arrival $mean]
    if {$arrival < $mean - $::env(FIX_PORT_SKEW)} {
      lappend early_pins [list $name $mean]
    }
  }
}
if {[llength $early_pins] > 0} {
  eco_snapshot
  set snapshot_taken 1
  unset_dont_use [get_lib_cells [lmap cell $::env(FIX_PORT_CELLS) {string cat */ $cell}]]
  set index 0
  foreach entry $early_pins {
    lassign $entry name mean
    set pin [get_pins $name]
    for {set added 0} {$added < 4} {incr added} {
      set arrival [clock_arrival $pin]
      if {$arrival >= $mean - $::env(FIX_PORT_SKEW)} break
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set net [get_full_name [get_nets -of_objects $pin]]
      set buffer eco_last_port_$index
      insert_buffer -buffer_cell [lindex $::env(FIX_PORT_CELLS) 0] -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr index
      # the new cell drives the clock pin alone; the largest that keeps the pin within the window
      # above the mean
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      foreach cell $::env(FIX_PORT_CELLS) {
        replace_cell $driver [lindex [get_lib_cells */$cell] 0]
        if {[clock_arrival $pin] <= $mean + $::env(FIX_PORT_SKEW)} break
      }
      puts [format "eco: %s behind %s (%s): clock at %.3f ns" $name [get_full_name $driver] $cell [clock_arrival $pin]]
    }
  }
}
# the data pins of those registers, held to the hold pass's own margin now that their clock is later
set port_hold_pins {}
foreach entry $early_pins {
  set name [lindex $entry 0]
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == input"] {
    if {[get_full_name $pin] eq $name} continue
    set path [find_timing_paths -to $pin -path_delay min]
    if {[llength $path] == 1 && [get_property $path slack] < $::env(ECO_HOLD_MARGIN)} {
      puts [format "eco: %s at %.3f ns of hold" [get_full_name $pin] [get_property $path slack]]
      lappend port_hold_pins [get_full_name $pin]
    }
  }
}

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
set hold_pins [lsort -unique [concat $hold_pins $port_hold_pins]]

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

if {[llength $early_pins] + [llength $hold_pins] + [llength $slew_pins] + [llength $cap_pins] > 0} {
  if {!$snapshot_taken} {
    eco_snapshot
  }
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
