# Chains of buffers that repair_timing strung one behind another
#
# repair_timing can string dozens of rebuffer* cells in a row, each driving the next alone, and
# then fail on the path through them: on the derivative's ECO database 42 of them stood between
# two gates of the median binner, 5.5 ns of the path's 7.7. Such a chain is taken out whole, which
# joins the gate ahead of it to the loads of its last buffer again.

# chains of buffers named by the pattern, each driving the next and nothing else; a list of
# chains, each a list of instance names from the driver's side
proc buffer_chains {pattern} {
  set block [ord::get_db_block]
  set next [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    dict set members [$inst getName] 1
  }
  dict for {name flag} $members {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [dict exists $members [[lindex $loads 0] getName]]} {
      dict set next $name [[lindex $loads 0] getName]
    }
  }
  set has_previous [dict create]
  dict for {name following} $next {
    dict set has_previous $following 1
  }
  set chains {}
  dict for {name flag} $members {
    if {[dict exists $has_previous $name] || ![dict exists $next $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# takes out every chain of at least the given length; returns the number of buffers removed
proc remove_buffer_chains {pattern least} {
  set names {}
  set count 0
  foreach chain [buffer_chains $pattern] {
    if {[llength $chain] < $least} continue
    incr count
    lappend names {*}$chain
    puts "eco: chain of [llength $chain] buffers from [lindex $chain 0] to [lindex $chain end]"
  }
  # remove_buffers with no instance would take out every buffer, the clock trees too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "eco: $count chains of at least $least buffers, [llength $names] buffers removed"
  return [llength $names]
}
