# Diodes at the macros
# The SRAMs' abstracts carry no antenna figures, so check_antennas sees neither the gate behind a
# macro input pin with the macro's own wire to it, nor the driver inside the macro behind an
# output pin. A net into a macro pin, or out of one into a gate, can then break the kit's antenna
# rule in the GDS while check_antennas passes. Each input pin of a macro, and each gate input that
# a macro output drives, gets a diode of its own beside it, so that the gate is joined to a
# diffusion by the lowest metal of its route whichever way the router takes.
#
# Repairs make new nets at these pins (a buffer or delay cell ahead of a macro input, a buffer
# beside a macro output), and a diode left on the old net protects nothing. Every stage that adds
# cells before it routes therefore calls macro_diodes again, and then legalises: a pin or gate
# that finds a diode of its own net within GRT_MACRO_DIODE_REACH um, not taken by another pin or
# gate, keeps that one.

# Pins and gates that need a diode: net, x, y (database units) of the place beside them
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_name $::env(GRT_MACRO_DIODE)
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        # beside the pin, just outside the macro edge that holds it
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 3 * $dbu : [$box yMax] + 3 * $dbu}]
        lappend targets [list $net $x $y [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          set master [$load_inst getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $diode_name} continue
          lassign [$load_inst getLocation] x y
          lappend targets [list $net $x $y [$load_inst getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }
  return $targets
}

# Distance (database units) from x, y to the nearest diode on the net that no other pin or gate
# has taken, or -1 where there is none; a diode within reach is taken for this one.
proc macro_diode_distance {net x y reach} {
  set best -1
  set nearest {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(GRT_MACRO_DIODE) || [dict exists $::macro_diode_taken [$inst getId]]} continue
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [$inst getId]
    }
  }
  if {$best >= 0 && $best <= $reach} {
    dict set ::macro_diode_taken $nearest 1
  }
  return $best
}

# Adds the diodes that are missing, one for each pin and gate, named macro_diode_<stage>_<n>; the caller legalises them.
# Returns the number added.
proc macro_diodes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(GRT_MACRO_DIODE)]
  set reach [expr {round($::env(GRT_MACRO_DIODE_REACH) * $dbu)}]
  set index 0
  set ::macro_diode_taken [dict create]
  set targets [macro_diode_targets]
  foreach target $targets {
    lassign $target net x y
    set distance [macro_diode_distance $net $x $y $reach]
    if {$distance >= 0 && $distance <= $reach} continue
    # a held net (the delay lines') takes the diode too
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode [odb::dbInst_create $block $master macro_diode_${stage}_$index]
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set ::macro_diode_taken [$diode getId] 1
    incr index
  }
  puts "$stage: $index diodes added beside the macros' input pins and the gates that macros drive\
    ([llength $targets] such pins and gates)"
  return $index
}

# After legalisation: every target with the diode that it takes, to a report file. Returns the number
# of targets without a diode within reach.
proc macro_diode_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(GRT_MACRO_DIODE_REACH) * $dbu)}]
  set missing 0
  set handle [open $file w]
  puts $handle "# pin or gate, net, distance in um to the nearest diode of its own on its net (none: no diode)"
  set ::macro_diode_taken [dict create]
  set targets [macro_diode_targets]
  foreach target $targets {
    lassign $target net x y name
    set distance [macro_diode_distance $net $x $y $reach]
    if {$distance < 0 || $distance > $reach} {
      incr missing
    }
    puts $handle [format "%s %s %s" $name [$net getName] \
      [expr {$distance < 0 ? "none" : [format %.2f [expr {double($distance) / $dbu}]]}]]
  }
  puts $handle "# [llength $targets] pins and gates, $missing without a diode within $::env(GRT_MACRO_DIODE_REACH) um"
  close $handle
  puts "macro diodes: [llength $targets] pins and gates, $missing without a diode within\
    $::env(GRT_MACRO_DIODE_REACH) um ([file tail $file])"
  return $missing
}
