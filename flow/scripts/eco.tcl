# Last repairs on the routed chip, judged on its extracted parasitics, in two passes:
#   ECO_PASS=setup  slew, fanout and setup at the slow corner alone (STA_CORNERS=slow)
# Each pass writes its database before extraction, which drops the router's patches and left
# wires that the next detailed_route refused (DRT-1010) in run r12.
#   ECO_PASS=test   hold of the scan shift and capture paths at both corners, under the
#                   constraints of mode capture (ECO_TEST_SDC), which leave the scan enable and
#                   the test-mode reset free and so cover the paths of mode shift too
#   ECO_PASS=hold   hold at both corners; writes the final database
# With both corners in one session the divided and forwarded clocks take latencies from the wrong
# corner, so setup is judged and repaired with the slow corner alone.

set build $::env(BUILD)
set reports $build/reports
set pass $::env(ECO_PASS)
source $::env(FLOW_DIR)/scripts/eco_route.tcl
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
# the hold pass follows the test pass, or the setup pass where the test pass is not run
set hold_input [expr {[info exists ::env(ECO_HOLD_INPUT)] ? $::env(ECO_HOLD_INPUT) : "eco_setup"}]
switch $pass {
  setup   { read_db $build/route.odb }
  test    { read_db $build/eco_setup.odb }
  hold    { read_db $build/$hold_input.odb }
  default { error "eco: unknown pass $pass" }
}
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc [expr {$pass eq "test" ? $::env(ECO_TEST_SDC) : $::env(FUNC_SDC)}]
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(SYNTH_DONT_USE) sg13g2_dlygate*]
source $::env(FLOW_DIR)/scripts/route_layers.tcl
set block [ord::get_db_block]

# parasitics: those of the routed database, or extracted again after an earlier pass changed it
set stem $build/route
foreach {this earlier} [list test eco_setup hold $hold_input hold eco_setup] {
  if {$pass eq $this && [file exists $build/${earlier}_slow.spef]} {
    set stem $build/$earlier
    break
  }
}
foreach corner $::sta_corners {
  read_spef -corner $corner ${stem}_$corner.spef
}
proc drop_spefs {stem} {
  file delete {*}[glob -nocomplain $stem.spef ${stem}_*.spef]
}

proc eco_worst {kind min_max} {
  foreach path [find_timing_paths -path_delay $min_max -slack_max 0.0 -group_path_count 10 -endpoint_path_count 1] {
    puts [format "eco:   %s %.3f ns %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

if {$pass eq "setup"} {
  # what is left to repair: setup of clk from the slow corner's own session (make timing-route)
  set handle [open $reports/route_slow.json]
  set figures [read $handle]
  close $handle
  regexp {"setup_wns_ns": (-?[0-9.]+)} $figures found setup
  regexp {"clk": (-?[0-9.]+)} $figures found clock
  puts "eco: slow corner, setup WNS $setup ns (clk $clock ns)"
  set repair_setup [expr {$clock < $::env(ECO_SETUP_MARGIN)}]
  eco_worst setup max

  # Timing repair at global route can take buffers off a net and leave its driver over the
  # fanout limit of 8, which only repair_design mends.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
  set handle [open $reports/eco_electrical.rpt]
  set electrical [regexp -all {VIOLATED} [read $handle]]
  close $handle
  puts "eco: $electrical pins over their slew, capacitance or fanout limit"

  # Clock nets with slow edges
  # The tree builder can put a buffer on the far side of a macro row from its sinks, and the wire
  # round the row then slows the edge: 344 ps at the typical corner on u_phase_eng.pair[2] in run
  # r12, against sign-off's 150 ps. Each clock net with a sink slower than ECO_CLOCK_SLEW at the
  # slow corner gets a strong buffer at the centre of its sinks.
  set slow_clock_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      set name [get_full_name [get_nets -of_objects $pin]]
      if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} continue
      if {[lsearch -exact $slow_clock_nets $name] < 0} {
        lappend slow_clock_nets $name
      }
    }
  }
  puts "eco: [llength $slow_clock_nets] clock nets with a sink slower than $::env(ECO_CLOCK_SLEW) ns"
  set repair_clock [expr {[llength $slow_clock_nets] > 0}]

  if {($repair_setup || $electrical > 0 || $repair_clock) && $::env(ECO_REPAIR)} {
    eco_snapshot
    set dbu [$block getDbUnitsPerMicron]

    # Slow drivers on failing paths
    # repair_timing on extracted parasitics could not rebuffer these nets (RSZ-0075 in run r12):
    # a weak gate drives a detour of up to 1 mm round a macro row with 3 ns of slew. Each output
    # on a path within the setup margin and slower than the flow's slew gets a strong buffer
    # beside its gate. They are picked on the extracted parasitics: global routes read these
    # paths 1.6 ns better (run r14, -0.399 against -2.005 ns), so picked later they were none.
    set drivers {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(ECO_MAX_SLEW)} continue
        # pads and the nets to them stay as they are
        if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
        if {![[[$db_pin getInst] getMaster] isCore] || [[$db_pin getNet] isDoNotTouch]} continue
        if {[lsearch -exact $drivers [get_full_name $pin]] < 0} {
          lappend drivers [get_full_name $pin]
        }
      }
    }

    # Repair works on the global routes of the routed nets, which follow their detours round the
    # macros, so that the nets it makes carry wires too. On the extracted parasitics alone
    # repair_design saw its new nets without wires (EST-0027) and left buf_1 and buf_2 on nets
    # that extraction then found at 300 to 530 fF (run r13). The estimate is made before any
    # buffer goes in, which global routing must see.
    estimate_parasitics -global_routing
    set index 0
    foreach name $drivers {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_full_name $net] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drive_$index -net_name eco_drive_${index}_net
      incr index
    }
    puts "eco: $index slow drivers on failing paths buffered"

    set index 0
    source $::env(FLOW_DIR)/scripts/fanout_tree.tcl
    foreach name $slow_clock_nets {
      # sinks far apart get a buffer for each group
      set added [split_clock_net $name eco_clock_$index $::env(ECO_CLOCK_SPAN) $::env(ECO_CLOCK_BUFFER)]
      if {$added > 0} {
        incr index
        continue
      }
      set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      set x_sum 0.0
      set y_sum 0.0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set count [llength $loads]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $name -load_pins $loads \
        -location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]] \
        -buffer_name eco_clock_$index -net_name eco_clock_${index}_net
      incr index
    }
    puts "eco: $index clock nets buffered at their sinks"
    # The test controls are lifted from case analysis for repair_design, as at global route.
    # Weak gates that drive the long detours round the macros reach 3 ns of slew, within
    # Liberty's limit, and repair_timing could not rebuffer them on extracted parasitics
    # (RSZ-0075 in run r12), so repair_design works to a tighter slew of the flow's own.
    source [file join [file dirname $::env(FUNC_SDC)] test_controls.tcl]
    foreach pin [concat $test_mode_pin $extest_pin $bsr_drive_pin] {
      unset_case_analysis $pin
    }
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
    repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    puts [format "eco: setup WNS %.3f ns after repair_design" [expr {[sta::worst_slack_cmd max] * 1e9}]]


    # judged only once extracted; without buffer removal, whose slew estimate crashed on a
    # routed net with a missing route segment (signal 11 in UnbufferMove, derivative, this flow)
    estimate_parasitics -global_routing
    if {$repair_setup} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
      # chains that the repair strung, see buffer_chains.tcl
      remove_buffer_chains rebuffer* $::env(ECO_BUFFER_CHAIN_LEAST)
    }
    puts [format "eco: setup WNS %.3f ns after repair_timing, estimated" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    detailed_placement
    eco_reroute eco_setup $reports/route_drc.rpt
    write_db $build/eco_setup.odb
    extract_corners $build/eco_setup
    puts [format "eco: setup WNS %.3f ns extracted" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    eco_worst setup max

    # Rounds of gate sizing on the extracted parasitics
    # Buffer removal stays off here too: its slew estimate reads the global routes of the nets
    # that the setup repair made, and crashed (signal 11 after EST-0026 on a new buffer's net).
    # Repair on global routes read r16's routed chip +0.049 ns, and the extraction at maximum RC
    # then read -0.182 ns. Resizing keeps every wire, so it can work on the extracted parasitics
    # themselves, where buffering could not (RSZ-0075). The scan flops may take their stronger
    # twin here: the worst path of r16 started on an sdfrbpq_1 driving a tree's root at 0.67 ns.
    for {set round 1} {$round <= $::env(ECO_SIZING_ROUNDS) && [sta::worst_slack_cmd max] < 0} {incr round} {
      eco_snapshot
      unset_dont_use [get_lib_cells */sg13g2_sdfrbpq_2]
      repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_last_gasp -skip_buffer_removal
      set_dont_use [get_lib_cells */sg13g2_sdfrbpq_2]
      puts [format "eco: sizing round %d, setup WNS %.3f ns before routing" $round \
        [expr {[sta::worst_slack_cmd max] * 1e9}]]
      detailed_placement
      eco_reroute eco_setup_size$round $reports/eco_setup_drc.rpt
      write_db $build/eco_setup.odb
      extract_corners $build/eco_setup
      puts [format "eco: sizing round %d, setup WNS %.3f ns extracted" $round [expr {[sta::worst_slack_cmd max] * 1e9}]]
      eco_worst setup max
    }
  } elseif {$repair_setup || $electrical > 0 || $repair_clock} {
    puts "eco: repair turned off (ECO_REPAIR 0); it would run repair_design for $electrical\
      violations and setup repair $repair_setup"
    drop_spefs $build/eco_setup
    write_db $build/eco_setup.odb
  } else {
    puts "eco: no setup or electrical repair needed"
    drop_spefs $build/eco_setup
    write_db $build/eco_setup.odb
  }
} elseif {$pass eq "test"} {
  # Sign-off found 0.14 ns less hold than this pass on the paths from the scan input pads to the
  # chain heads (run r12), which take their clock through the sample domain's test clock mux.
  # Those paths, and those of the scan enable and the test-mode reset, are repaired against
  # inputs that come ECO_TEST_INPUT_MARGIN earlier.
  set_input_delay -clock clk -min -$::env(ECO_TEST_INPUT_MARGIN) [get_ports {sb_data[*] sb_valid rst_n}]
  set repair_hold 0
  foreach corner $::sta_corners {
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
    puts [format "eco: mode capture, %s corner, hold WNS %.3f ns" $corner $hold]
    if {$hold < 0} {
      set repair_hold 1
    }
  }
  eco_worst hold min
  drop_spefs $build/eco_test
  if {$repair_hold && $::env(ECO_REPAIR)} {
    eco_snapshot
    unset_dont_use [get_lib_cells */sg13g2_dlygate*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    eco_reroute eco_test $reports/eco_setup_drc.rpt
    write_db $build/eco_test.odb
    extract_corners $build/eco_test
  } else {
    puts "eco: no hold repair in mode capture"
    write_db $build/eco_test.odb
  }
} else {
  # hold at both corners, in this session
  set repair_hold 0
  foreach corner $::sta_corners {
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
    puts [format "eco: %s corner, hold WNS %.3f ns" $corner $hold]
    if {$hold < 0} {
      set repair_hold 1
    }
  }
  eco_worst hold min
  if {$repair_hold && $::env(ECO_REPAIR)} {
    eco_snapshot
    unset_dont_use [get_lib_cells */sg13g2_dlygate*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    eco_reroute eco_hold $reports/${hold_input}_drc.rpt
  } elseif {$repair_hold} {
    puts "eco: repair turned off (ECO_REPAIR 0); hold repair would run"
  } else {
    puts "eco: no hold repair needed"
  }

  # Supply pins that global_connect leaves open, such as those of a dont_touch cell
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {[$iterm getNet] eq "NULL" && ($type eq "POWER" || $type eq "GROUND")} {
        set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [$block findNet $supply]
        $inst setDoNotTouch $held
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] joined to $supply"
      }
    }
  }

  # Port shapes of the signal pads
  # place_bondpad draws each port over its bond pad on TopMetal2. A signal bond pad is metal on
  # Metal2 to TopMetal2 by its own cell, and no signal is routed above TopMetal1, so the port is
  # drawn on the bond pad's TopMetal1; supply ports stay on TopMetal2, which carries the grid.
  set top_signal [[ord::get_db_tech] findLayer TopMetal1]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $top_signal {*}$corners
          $bpin setPlacementStatus FIRM
          incr moved
          break
        }
      }
    }
  }
  puts "eco: $moved signal ports drawn on TopMetal1 of their bond pads"

  # the RTL's delay lines as synthesis wrote them
  set handle [open $build/synth.v]
  set written [regexp -all -line {^\s*sg13g2_dlygate4sd3_1 \\\S*_delay\.g_stage} [read $handle]]
  close $handle
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match {*_delay.g_stage*.u_cell} [$inst getName]] && \
        [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
      incr kept
    }
  }
  if {$kept != $written || $written == 0} {
    error "eco: $kept delay-line cells in the database, $written in the synthesised netlist"
  }
  puts "eco: $kept delay-line cells, as synthesised"

  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v

  extract_corners $build/final
  report_stage final
}
