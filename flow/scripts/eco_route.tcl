# Procedures of the ECO passes: note the nets and places before a repair, and route again the
# nets whose pins changed or moved after it

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_locations [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  remove_fillers
  global_route -start_incremental
  # With global-route parasitics, insert_buffer legalises each new buffer, which crashed with a
  # floating-point exception in the placer's macro check until the placer had been set up here.
  # The routed placement is legal, so nothing moves.
  detailed_placement
}

source $::env(FLOW_DIR)/scripts/macro_diodes.tcl

proc eco_reroute {name {drc_report ""}} {
  set block [ord::get_db_block]
  set reports $::env(BUILD)/reports
  set touched {}

  # a repair at a macro pin makes a new net there, which needs its own diode
  if {[macro_diodes $name] > 0} {
    detailed_placement
  }

  # Nets that the previous detailed route left with a violation are routed again too. In run
  # r13 a clock net crossed a macro on Metal4 and left four shorts.
  set flagged {}
  if {$drc_report ne "" && [file exists $drc_report]} {
    set handle [open $drc_report]
    foreach {found net_name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      if {$net_name ni {VDD VSS} && [lsearch -exact $flagged $net_name] < 0} {
        lappend flagged $net_name
      }
    }
    close $handle
  }
  foreach net_name $flagged {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $::eco_pins $net_name] || [dict get $::eco_pins $net_name] ne $now}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        # a resized cell has other pin shapes at the same place
        if {![dict exists $::eco_locations [$inst getName]] ||
            [dict get $::eco_locations [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [lsearch -exact $flagged $net_name] < 0} {
      lappend touched $net
    }
  }
  puts "$name: [llength $touched] nets routed again"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
  set route_args [list -output_drc $reports/${name}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    repair_antennas_held sg13g2_antennanp
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $reports/${name}_antennas.rpt
  macro_diode_report $reports/${name}_macro_diodes.txt
  filler_placement $::env(DRT_FILL_CELLS)
  global_connect
  puts "$name: [drt::detailed_route_num_drvs] violations after routing"
  return [llength $touched]
}
