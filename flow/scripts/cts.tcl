# Clock trees and setup repair at the slow corner, legalisation

set build $::env(BUILD)
read_db $::env(CTS_INPUT_DB)
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/stage_report.tcl
read_sdc $::env(FUNC_SDC)

set_dont_use [concat $::env(SYNTH_DONT_USE) sg13g2_dlygate*]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TDO branch
# The TDO flops get an inverter of their own, joined to the tck pad's net only once the tree is
# built, so that no tree buffer lies on the 4.74 ns path from the tck pin to the tdo pin. They sit
# at the core's east edge in front of the tdo pad.
set tdo_pad [$block findInst u_pad_tdo]
set tck_pad [$block findInst u_pad_tck]
# Buffers that placement put between a TDO flop and the pad go, since the flop moves beside the pad.
set removed 0
foreach pin {c2p c2p_en} {
  set net [[$tdo_pad findITerm $pin] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $tdo_pad} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $source
    incr removed
  }
}
puts "cts: $removed buffers taken out between the TDO flops and the tdo pad"

set tdo_flops {}
foreach pin {c2p c2p_en} {
  foreach iterm [[[$tdo_pad findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $tdo_pad} {
      lappend tdo_flops [$iterm getInst]
    }
  }
}
set tdo_clock [odb::dbNet_create $block tdo_clock]
set tdo_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TDO_INVERTER)] tdo_clock_inv]
[$tdo_inverter findITerm Y] connect $tdo_clock
# The TDO flops are in no scan chain (tck flops are left out), so they take the plain flop, whose
# clock-to-output is 85 ps shorter than the scan flop's at this load. Each is made anew under
# its own name, and the tie cell that held its scan pins goes with them.
set flop_master [[ord::get_db] findMaster $::env(CTS_TDO_FLOP)]
set new_flops {}
foreach flop $tdo_flops {
  set name [$flop getName]
  set nets [dict create]
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$flop getLocation]
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block $flop_master $name]
  foreach mterm [$flop_master getMTerms] {
    set pin [$mterm getName]
    if {$pin eq "CLK" || [$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $nets $pin]} {
      error "cts: $name has no net for pin $pin of $::env(CTS_TDO_FLOP)"
    }
    [$flop findITerm $pin] connect [dict get $nets $pin]
    dict unset nets $pin
  }
  [$flop findITerm CLK] connect $tdo_clock
  dict unset nets CLK
  # the scan pins' tie net, now without a load
  foreach net_name [lsort -unique [lmap net [dict values $nets] {$net getName}]] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]
          && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend new_flops $flop
}
set tdo_flops $new_flops
# The new cells' supply pins join the grid by the stored rules now, before the inverter is made
# dont_touch: a direct dbITerm connect left them on no net in run r09.
global_connect
foreach inst [concat [list $tdo_inverter] $tdo_flops] {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin is on no supply net"
    }
  }
}

set core [$block getCoreArea]
set pad_y [lindex [[$tdo_pad findITerm c2p] getAvgXY] 2]
set offset 0
foreach flop $tdo_flops {
  set width [[$flop getMaster] getWidth]
  $flop setLocation [expr {[$core xMax] - $width - $dbu}] [expr {$pad_y + $offset * 4 * $dbu}]
  $flop setPlacementStatus PLACED
  incr offset
}
$tdo_inverter setLocation [expr {[$core xMax] - 4 * $dbu}] [expr {$pad_y - 8 * $dbu}]
$tdo_inverter setPlacementStatus PLACED
puts "cts: TDO flops [join [lmap flop $tdo_flops {$flop getName}]] beside the tdo pad"

# clock trees
# Liberty's fanout limit of 8 holds on the tree too, for the leaf clusters and along the trunk.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -apply_ndr none -dont_use_dummy_load

# Fanout of the tree
# The tree builder can leave a buffer with more than 8 loads, which the kit's Liberty forbids on
# clock nets too. Such a buffer's loads are split from west to east into groups of 8, each behind
# a copy of the buffer.
set limit $::env(CTS_CLUSTER_SIZE)
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [get_nets [[[$inst findITerm X] getNet] getName]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] <= $limit} continue
  puts "cts: [$inst getName] drives [llength $loads] loads, split into groups of $limit"
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group [lrange $loads $first [expr {$first + $limit - 1}]]
    set x_sum 0.0
    set y_sum 0.0
    set pins {}
    foreach load $group {
      lassign $load pin x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins $pin
    }
    set location [list [expr {$x_sum / [llength $group] / $dbu}] [expr {$y_sum / [llength $group] / $dbu}]]
    set name [$inst getName]_split[expr {$first / $limit}]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [get_full_name $net] -load_pins $pins \
      -location $location -buffer_name $name -net_name ${name}_net
  }
}

# The tck tree hangs on a small buffer beside the pad, so that the pad drives only two short wires.
set tck_net [[$tck_pad findITerm p2c] getNet]
set tree_pins [get_pins -of_objects [get_nets [$tck_net getName]] -filter "direction == input"]
lassign [[$tck_pad findITerm p2c] getAvgXY] found tck_x tck_y
insert_buffer -buffer_cell $::env(CTS_TCK_BUFFER) -net [$tck_net getName] -load_pins $tree_pins \
  -location [list [expr {double([$core xMax]) / $dbu - 8}] [expr {double($tck_y) / $dbu}]] \
  -buffer_name tck_tree_buf -net_name tck_tree
[$tdo_inverter findITerm A] connect $tck_net
set_dont_touch [get_nets tdo_clock]
set_dont_touch [get_cells tdo_clock_inv]
set_dont_touch [get_nets [$tck_net getName]]
puts "cts: tck pad net [$tck_net getName] drives [expr {[llength [$tck_net getITerms]] - 1}] pins"

# leaf nets whose sinks lie far apart
source $::env(FLOW_DIR)/scripts/fanout_tree.tcl
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![$net isDoNotTouch] && [lsearch -exact $leaf_nets [$net getName]] < 0} {
    lappend leaf_nets [$net getName]
  }
}
set split 0
set index 0
foreach name $leaf_nets {
  set added [split_clock_net $name leaf_split_$index $::env(CTS_LEAF_SPAN) $::env(CTS_LEAF_BUFFER)]
  if {$added > 0} {
    incr split
    incr index
  }
}
puts "cts: $split leaf nets split into groups of at most $::env(CTS_LEAF_SPAN) um"

# Gated and ungated branches
# The tree builder balances the clock gates' own pins with the ungated registers, so a gated
# register comes later by its gate and the tree below it, and the branches below small gates
# come early. In release 1.0 clk reached its ungated registers about 0.6 ns before the gated ones
# at the slow corner, and a port register had to be mended at the ECO. For each clock named in
# CTS_BALANCE_CLOCKS, every branch that comes early gets clock buffers ahead of its gate, or ahead
# of the top of an ungated branch, up to the mean arrival that CTS_BALANCE_PERCENTILE percent of
# the registers do not pass.
# The branches into the lane channel go round the macro rows, which the placement estimate does
# not see: balanced on that estimate, a branch of ungated registers came 0.9 ns late at the global
# route of run d04. So the arrivals are timed on a global route of the chip, with the macros
# blocked as in grt.tcl, and the blockages go again before the database is written.
if {$::env(CTS_BALANCE_CLOCKS) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_branches.tcl
  source $::env(FLOW_DIR)/scripts/route_layers.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer $::env(GRT_MACRO_BLOCKED_LAYERS) {
      lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  # With routes present insert_buffer legalises each buffer, which stops with a floating-point
  # exception in the placer's macro check (Opendp::pointOffMacro) until the placer is set up.
  detailed_placement
  foreach clock $::env(CTS_BALANCE_CLOCKS) {
    report_clock_branches $clock "cts: before balancing, global route"
    balance_clock_branches $clock $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_PERCENTILE) \
      $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_BALANCE_MOST)
  }
  detailed_placement
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  foreach clock $::env(CTS_BALANCE_CLOCKS) {
    report_clock_branches $clock "cts: after balancing, global route"
  }
  grt::clear_route_guides
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# test clock multiplexers' clk inputs, see test_clock_taps.tcl
if {$::env(CTS_TEST_CLOCK_MUXES) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_branches.tcl
  source $::env(FLOW_DIR)/scripts/test_clock_taps.tcl
  lassign $::env(CTS_TEST_CLOCK_PINS) test_pin other_pin
  tap_test_clocks clk $::env(CTS_TEST_CLOCK_MUXES) $test_pin $other_pin $::env(CTS_TEST_TAP_RADIUS) \
    $::env(CTS_TEST_TAP_WIRE)
  estimate_parasitics -placement
  report_test_clock_taps clk $::env(CTS_TEST_CLOCK_MUXES) $test_pin $other_pin
}
report_stage cts_built

# setup repair, at the slow corner alone (make runs this stage with STA_CORNERS=slow); hold repair
# follows in cts_hold.tcl with both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts_setup
write_db $build/cts_setup.odb
