# Test clock taps: the clock input of a test clock multiplexer moved to the point of a clock's tree
# that brings the multiplexer's registers to the clock's mean arrival.
#
# A test clock multiplexer (rtl/cells/clock_mux.sv) hands its registers to clk in the test modes.
# The tree builder takes its clk input for one more sink and hangs it on a leaf, so in the test
# modes these registers get clk's whole insertion delay, then the multiplexer and the tree of their
# own clock below it, which for the sample FIFO's flops comes to more than the 1.2 ns from clk's
# mean arrival that the specification allows a port's registers in modes shift and capture at the
# slow corner. The input is moved to the ungated net of clk's tree whose arrival, plus an allowance
# for the new wire, is nearest to what those registers need: clk's mean arrival at its registers,
# less the multiplexer and the tree below it. Arrivals are timed in mode func, where the
# multiplexer passes its other clock, on whatever parasitics are in force when this is called.

# register clock pins below a net, through buffers, inverters and clock gates
proc tap_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]} {
      set out [$inst findITerm [expr {[string match "sg13g2_buf_*" $name] ? "X" : "Y"}]]
      if {[$out getNet] ne "NULL"} {
        lappend pins {*}[tap_register_pins [$out getNet]]
      }
    } elseif {[string match "sg13g2_*lgcp*" $name]} {
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        lappend pins {*}[tap_register_pins [$out getNet]]
      }
    } elseif {[$master isSequential]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# ungated nets of a clock's tree from its pad: {net arrival x y}, arrival at the driver's output
proc tap_candidates {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [$block findInst [clock_pad $clock]]
  if {$pad eq "NULL"} {
    error "test_clock_taps: no pad for clock $clock"
  }
  set queue [list [[$pad findITerm p2c] getNet]]
  set result {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL" || [$out isDoNotTouch]} continue
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      lappend result [list $out $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend queue $out
    }
  }
  return $result
}

# move each multiplexer's test clock input; returns the number moved
proc tap_test_clocks {clock muxes test_pin other_pin radius wire_ns_per_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set target [mean [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
  set candidates [tap_candidates $clock]
  set moved 0
  foreach name $muxes {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
      error "test_clock_taps: no instance $name"
    }
    set out_net [[$mux findITerm X] getNet]
    set sinks [tap_register_pins $out_net]
    if {[llength $sinks] == 0} {
      error "test_clock_taps: $name drives no register"
    }
    # the multiplexer and the tree below it, timed through the other input in mode func
    set other [get_property [get_pins $name/$other_pin] arrival_max_rise]
    set below [expr {[mean [lmap pin $sinks {get_property $pin arrival_max_rise}]] - $other}]
    set need [expr {$target - $below}]
    set iterm [$mux findITerm $test_pin]
    set old_net [$iterm getNet]
    set old [get_property [get_pins $name/$test_pin] arrival_max_rise]
    lassign [$mux getLocation] mx my
    set mx [expr {$mx / double($dbu)}]
    set my [expr {$my / double($dbu)}]
    set best ""
    set best_error 0.0
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance > $radius} continue
      set error [expr {abs($arrival + $wire_ns_per_um * $distance - $need)}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "test_clock_taps: no net of $clock's tree within $radius um of $name"
    }
    lassign $best net arrival x y
    puts [format "cts: %s: %d registers, %.3f ns below %s/%s; %s's mean %.3f ns, so %s/%s needs %.3f ns, had %.3f on %s" \
      $name [llength $sinks] $below $name $other_pin $clock $target $name $test_pin $need $old [$old_net getName]]
    if {$net eq $old_net} {
      puts "cts: $name/$test_pin stays on [$net getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
    puts [format "cts: %s/%s moved to %s (driver at %.3f ns, %.0f um away)" $name $test_pin [$net getName] \
      $arrival [expr {abs($x - $mx) + abs($y - $my)}]]
  }
  return $moved
}

# the registers' expected arrival in the test modes after the move, for the stage's log
proc report_test_clock_taps {clock muxes test_pin other_pin} {
  set block [ord::get_db_block]
  set clock_pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set target [mean [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
  foreach name $muxes {
    set sinks [tap_register_pins [[[$block findInst $name] findITerm X] getNet]]
    set other [get_property [get_pins $name/$other_pin] arrival_max_rise]
    set below [expr {[mean [lmap pin $sinks {get_property $pin arrival_max_rise}]] - $other}]
    set test [get_property [get_pins $name/$test_pin] arrival_max_rise]
    puts [format "cts: %s/%s at %.3f ns: its registers at about %.3f ns in the test modes, %s's mean %.3f" \
      $name $test_pin $test [expr {$test + $below}] $clock $target]
  }
}
