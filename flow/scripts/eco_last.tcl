# Hold pass of the ECO (eco.tcl with ECO_PASS=hold), then the last fixes in the same session on
# the final extraction: delay cells ahead of the clock pin of a register at a port whose clock
# comes early, a delay cell at each endpoint still short of hold, a buffer beside each macro input
# over its own Liberty slew, and a buffer beside each macro output near its capacitance, with the
# final extraction judged again after each reroute. Run r19 left one scan link 0.095 ns short of
# hold at the fast corner, seven SRAM data inputs up to 0.735 ns of slew at slow (0.595 allowed)
# and one SRAM output at 75 fF (64 allowed), each a single pin that repair_timing and
# repair_design did not take.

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
# After a reroute of the last fixes, macro pins count too and the bar is the hold pass's margin:
# in run d07 a slew buffer at u_dl2 left u_core.dl2_bist_addr[0] 0.009 ns of hold at
# u_dl2's A_BIST_ADDR[0] at the fast corner, 0.02 ns less than the hold pass had given it.
proc hold_endpoints {slack_max macros} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 200 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock]] in {sd_clk_div sd_clk}} continue
    set pin [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
    set master [[$db_pin getInst] getMaster]
    if {![$master isCore] && !($macros && [$master isBlock])} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}
set hold_pins [hold_endpoints 0 0]
set hold_pins [lsort -unique [concat $hold_pins $port_hold_pins]]

# Macro pins over their limits
# This session's parasitics are those that sign-off reads: the slow copy of the extraction
# carries sign-off's maximum-RC scale, and in run d06 its capacitance equalled that of sign-off's
# own extraction on every one of the 74,616 nets. What sign-off saw and the flow did not was a
# change made after the judgement: the reroute that follows these fixes moved the route of
# u_core.u_dl2.u_macro/A_DOUT[2] (its loads, the read register and an antenna diode, stand some
# 250 um from the pin) from under 64 fF to 67.02 fF. So the macro outputs are judged against their Liberty limit
# less ECO_CAP_MARGIN percent, the margin that repair_design keeps, and after each reroute the
# final extraction is judged again against the limit itself, up to FIX_LAST_ROUNDS reroutes.

# Liberty capacitance limits of the macros' outputs: cell -> pin or bus name -> limit in farads
proc macro_output_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set units 1e-12
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text found scale unit]} {
      set units [expr {$scale * [dict get {ff 1e-15 pf 1e-12} [string tolower $unit]]}]
    }
    regexp {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)} $text found cell
    set starts [regexp -all -indices -inline {\m(?:bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text]
    for {set index 0} {$index < [llength $starts]} {incr index 2} {
      set from [lindex $starts $index 0]
      set to [expr {$index + 2 < [llength $starts] ? [lindex $starts [expr {$index + 2}] 0] : [string length $text]}]
      set group [string range $text $from $to]
      lassign [lindex $starts [expr {$index + 1}]] name_from name_to
      set name [string range $text $name_from $name_to]
      if {[regexp {direction\s*:\s*"?output} $group] &&
          [regexp {max_capacitance\s*:\s*"?([0-9.eE+-]+)} $group found limit]} {
        dict set limits $cell $name [expr {$limit * $units}]
      }
    }
  }
  return $limits
}
# the kit's SRAM Liberty at the slow corner, as corners.tcl reads it
set output_limits [macro_output_limits [glob $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]]
if {[dict size $output_limits] == 0} {
  error "eco: no output capacitance limit found in the SRAM Liberty"
}

# macro outputs whose load at the slow corner is above their limit less margin percent, with
# the load and the limit in fF
proc macro_outputs_over {limits margin} {
  set scene [sta::find_scene slow]
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $limits [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      set base [regsub {\[[0-9]+\]$} $pin_name ""]
      foreach key [list $pin_name $base] {
        if {![dict exists $limits [$master getName] $key]} continue
        set limit [dict get $limits [$master getName] $key]
        set pin [get_pins "[$inst getName]/$pin_name"]
        set load [[get_nets -of_objects $pin] capacitance $scene max]
        if {$load > $limit / (1.0 + $margin / 100.0)} {
          lappend over [list [get_full_name $pin] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
        }
        break
      }
    }
  }
  return $over
}

# macro inputs over their slew, from the session's own check
proc macro_inputs_over_slew {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set over {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found name]} continue
    if {[catch {get_pins $name} pin] || [llength $pin] != 1} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isBlock]} continue
    if {[get_property $pin direction] eq "input"} { lappend over $name }
  }
  close $handle
  return [lsort -unique $over]
}

# just outside the macro edge that holds the pin
proc beside_macro {db_pin} {
  set box [[$db_pin getInst] getBBox]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 4 * $dbu : [$box yMax] + 4 * $dbu}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets that the previous detailed route left with a violation
# eco_reroute routes these again in detail, but along the global route that they already have:
# the incremental global route takes up only the nets of cells that were added, resized or moved.
# In run r30 the clock net clknet_5_13_0__42172_ kept a global route from the route stage that
# ran 190 um down a column of gcells over the east edge of u_hist1's SRAM, whose Metal2 to Metal4
# there are the SRAM's supply pins and obstructions. The route stage and each of the eight ECO
# reroutes after it left shorts of that net on Metal4 there.
proc drc_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach {found name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    close $handle
  }
  return [lsort -unique $nets]
}

# Within an incremental global route (after eco_snapshot): one input pin of each of these nets
# is taken off it while the global router closes the changes so far and opens again, and then
# joined again, so that the router routes the net anew from the congestion of now instead of
# keeping its route. Moving a cell away and back, or taking a pin off and back within one opening,
# left r30's route as it was; the pin taken off across a closing gave that clock net a route
# through the 60 um channel between u_echo3 and u_hist1 (probe on r30's test-pass database).
# The nets' wires are removed for the detailed route. Returns the number of nets so released.
proc route_again_globally {names report} {
  set block [ord::get_db_block]
  set taken {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      puts "eco: WARNING: net $name of the router's report is not a signal net here; its global route stays"
      continue
    }
    set pin NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        set pin $iterm
        break
      }
    }
    if {$pin eq "NULL"} {
      puts "eco: WARNING: no input pin on $name; its global route stays"
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin disconnect
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend taken [list $pin $net $held]
  }
  if {[llength $taken] == 0} {
    return 0
  }
  global_route -end_incremental -congestion_report_file $report
  global_route -start_incremental
  foreach entry $taken {
    lassign $entry pin net held
    $pin connect $net
    $net setDoNotTouch $held
    puts "eco: [$net getName] routed again from the global route, by\
      [[$pin getInst] getName]/[[$pin getMTerm] getName] taken off and joined again"
  }
  return [llength $taken]
}

report_check_types -max_slew -max_capacitance -violators > $reports/eco_last_electrical.rpt
set index 0
for {set round 1} {1} {incr round} {
  set slew_pins [macro_inputs_over_slew $reports/eco_last_slew_$round.rpt]
  set cap_over [macro_outputs_over $output_limits [expr {$round == 1 ? $::env(ECO_CAP_MARGIN) : 0}]]
  foreach entry $cap_over {
    puts [format "eco: round %d, macro output %s at %.2f fF (limit %.2f fF)" $round {*}$entry]
  }
  set cap_pins [lsort -unique [lmap entry $cap_over {lindex $entry 0}]]
  if {$round > 1} {
    set hold_pins [lsort -unique [hold_endpoints $::env(ECO_HOLD_MARGIN) 1]]
    foreach name $hold_pins {
      set path [find_timing_paths -to [get_pins $name] -path_delay min]
      puts [format "eco: round %d, %s at %.3f ns of hold" $round $name [get_property $path slack]]
    }
  }
  puts "eco: last fixes, round $round: [llength $hold_pins] hold endpoints,\
    [llength $slew_pins] macro inputs over their slew, [llength $cap_pins] macro outputs over their\
    capacitance[expr {$round == 1 ? " less $::env(ECO_CAP_MARGIN)%" : ""}]"
  set previous_drc $reports/[expr {$round == 1 ? "eco_hold" : "eco_last_[expr {$round - 1}]"}]_drc.rpt
  set drc_names [drc_nets $previous_drc]
  puts "eco: last fixes, round $round: [llength $drc_names] nets with a violation of the previous detailed route"
  if {[llength $early_pins] + [llength $hold_pins] + [llength $slew_pins] + [llength $cap_pins] + [llength $drc_names] == 0} break
  if {$round > $::env(FIX_LAST_ROUNDS)} {
    puts "eco: WARNING: [llength $slew_pins] macro inputs over their slew and [llength $cap_pins] macro\
      outputs over their capacitance, and [llength $drc_names] nets with a violation of the detailed\
      route, after $::env(FIX_LAST_ROUNDS) rounds"
    break
  }
  if {!$snapshot_taken} {
    eco_snapshot
  }
  set snapshot_taken 0
  foreach name $hold_pins {
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set location [beside_macro $db_pin]
    } else {
      lassign [[$db_pin getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [get_pins $name] -location $location \
      -buffer_name eco_last_hold_$index -net_name eco_last_hold_${index}_net
    incr index
  }
  foreach name $slew_pins {
    insert_buffer -buffer_cell $::env(FIX_BUFFER) -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [get_pins $name] -location [beside_macro [sta::sta_to_db_pin [get_pins $name]]] \
      -buffer_name eco_last_slew_$index -net_name eco_last_slew_${index}_net
    incr index
  }
  # the macro output drives a buffer beside its pin, and the buffer the net's loads
  foreach name $cap_pins {
    set net [get_nets -of_objects [get_pins $name]]
    insert_buffer -buffer_cell $::env(FIX_BUFFER) -net [get_full_name $net] \
      -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location [beside_macro [sta::sta_to_db_pin [get_pins $name]]] \
      -buffer_name eco_last_cap_$index -net_name eco_last_cap_${index}_net
    incr index
  }
  set early_pins {}
  detailed_placement
  route_again_globally $drc_names $reports/eco_last_${round}_release_congestion.rpt
  eco_reroute eco_last_$round $previous_drc
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  extract_corners $build/final
  report_stage final
}
