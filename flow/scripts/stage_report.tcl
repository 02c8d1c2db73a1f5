# Timing and size figures of a stage from the clock tree on, at the corners of the session

proc report_stage {stage {extra {}}} {
  set reports $::env(BUILD)/reports
  file mkdir $reports

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -setup > $reports/${stage}_skew.rpt

  set figures {}
  foreach corner $::sta_corners {
    set scene [sta::find_scene $corner]
    foreach {kind min_max} {setup max hold min} {
      set wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
      lappend figures [format {"%s_%s_wns_ns": %.3f, "%s_%s_tns_ns": %.3f} \
        $kind $corner $wns $kind $corner $tns]
      puts [format "%s: %s %s WNS %.3f ns TNS %.3f ns" $stage $kind $corner $wns $tns]
    }
  }

  # worst setup slack of each path group
  set groups {}
  foreach group [sta::path_group_names] {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $group]] {
      lappend groups [format {"%s": %.3f} $group [get_property $path slack]]
    }
  }
  puts "$stage: worst slack by group: [join $groups {, }]"

  # cells without fill, macros and utilisation over the core
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%s: %d cells, %.0f um2, utilisation %.1f%%" $stage $cells \
    [expr {$cell_area / $dbu / $dbu}] $utilisation]

  lappend figures [format {"cells": %d, "cell_area_um2": %.0f, "macro_area_um2": %.0f, "utilisation_pct": %.1f} \
    $cells [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $utilisation]
  lappend figures [format {"die_um": [%.2f, %.2f], "core_um": [%.2f, %.2f]} \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  foreach {name value} $extra {
    lappend figures [format {"%s": %s} $name $value]
  }
  set handle [open $reports/${stage}_timing.json w]
  puts $handle "{\"stage\": \"$stage\", [join $figures {, }],\n \"group_wns_ns\": {[join $groups {, }]}}"
  close $handle
}

# Antenna repair with the held nets of the delay lines freed for it: repair_antennas cannot
# join a diode to a dont_touch net (ODB-0373). The nets are held again afterwards.
proc repair_antennas_held {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*_delay.g_stage*.u_cell} [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set result [repair_antennas {*}$args]
  foreach net $held {
    $net setDoNotTouch 1
  }
  return $result
}
