# Die and core from the south pad row and the synthesis area, pad ring and macro rows

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {256x64 256x32 512x64 512x32} {
  read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
source $::env(FLOW_DIR)/scripts/libs.tcl

read_verilog $build/synth.v
link_design $::env(SYNTH_TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The RTL's delay lines (rtl/cells/delay_line.sv) stay, and stay as they are, through buffer
# removal and every repair: their cells are dont_touch, and so is each net that a delay cell
# loads, since the resizer cannot buffer a net with a dont_touch load (RSZ-3006). Free, the
# timing-driven placement removed one line and resized a cell of the other. The nets that the
# lines drive stay free for buffering, and the final stage counts the cells again.
proc delay_line_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*_delay.g_stage*.u_cell} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set delay_cells [delay_line_cells]
if {[llength $delay_cells] == 0} {
  error "floorplan: no delay-line cell found"
}
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}

# ABC's buffers go, and synthesis area is counted without them
remove_buffers

if {[llength [delay_line_cells]] != [llength $delay_cells]} {
  error "floorplan: buffer removal took delay-line cells"
}
set delay_nets 0
foreach inst $delay_cells {
  [[$inst findITerm A] getNet] setDoNotTouch 1
  incr delay_nets
}
puts "floorplan: [llength $delay_cells] delay-line cells and the $delay_nets nets that they load held"

# instances by query
proc find_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $name"
  }
  return $found
}

proc find_pad {name} {
  foreach inst [find_instance $name] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return $inst
    }
  }
  error "no pad cell matches $name"
}

proc find_macro {name} {
  foreach inst [find_instance $name] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "no macro matches $name"
}

proc bits {port first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names u_pad_${port}_$bit
  }
  return $names
}

# pad order, west to east on the south edge and on the north edge,
# south to north on the east and west edges
set south_pads [concat u_pad_sb_clk u_pad_sb_valid [bits sb_data 0 7] \
  u_pad_iovdd_s0 u_pad_iovss_s0 [bits sb_data 8 15] \
  u_pad_iovdd_s1 u_pad_iovss_s1 [bits sd_data 7 4] \
  u_pad_iovdd_s2 u_pad_iovss_s2 [bits sd_data 3 0] \
  u_pad_sd_valid u_pad_sd_clk]
set north_pads {u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_rst_n
  u_pad_clk - u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n1 u_pad_iovss_n1}
# tck and tdo abut, so that the tdo flops' clock branch from the tck pad is as short as it can be:
# the path from the tck pin to the tdo pin has 4.74 ns
set east_pads {u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_vdd_e0 u_pad_vss_e0 u_pad_trst_n
  u_pad_tdi u_pad_tms {u_pad_tck u_pad_tdo} u_pad_vdd_e1 u_pad_vss_e1}
set west_pads {u_pad_iovdd_w0 u_pad_iovss_w0 u_pad_vdd_w0 u_pad_vss_w0 u_pad_trig_ping
  u_pad_trig_done u_pad_stat_fault u_pad_vdd_w1 u_pad_vss_w1}

proc is_supply {inst} {
  return [string match "sg13g2_IOPad*V*" [[$inst getMaster] getName]]
}

# die width from the south row: pads abut, except that every supply pad gets a filler gap
set gap $::env(FLOOR_SUPPLY_PAD_GAP)
set south_span 0.0
set previous {}
foreach name $south_pads {
  set pad [find_pad $name]
  if {$previous ne {} && ([is_supply $pad] || [is_supply $previous])} {
    set south_span [expr {$south_span + $gap}]
  }
  set south_span [expr {$south_span + [[$pad getMaster] getWidth] / double($dbu)}]
  set previous $pad
}
set corner [[odb::dbDatabase_findMaster [ord::get_db] sg13g2_Corner] getWidth]
set corner [expr {$corner / double($dbu)}]
set pad_depth [expr {[[[find_pad u_pad_clk] getMaster] getHeight] / double($dbu)}]
set ring_offset [expr {$::env(FLOOR_SEALRING_UM) + $::env(FLOOR_BONDPAD_UM)}]
set die_width [expr {ceil(2 * ($ring_offset + $corner) + $south_span)}]

# fixed core height, and the utilisation that synthesis area and growth give it
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set synth [open $build/reports/synth_area.json]
regexp {"area_without_buffers_um2": ([0-9.]+)} [read $synth] -> cell_area
close $synth
set grown_area [expr {$cell_area * $::env(FLOOR_AREA_GROWTH) + $macro_area}]

set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil(($ring_offset + $pad_depth + $::env(FLOOR_PAD_CORE_GAP)) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($ring_offset + $pad_depth + $::env(FLOOR_PAD_CORE_GAP)) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_height [expr {$::env(FLOOR_CORE_ROWS) * $row_height}]
set die_height [expr {2 * $core_y0 + $core_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: south pads %.1f um, die %.2f x %.2f um, core %.2f x %.2f um" \
  $south_span $die_width $die_height $core_width $core_height]
set estimate [expr {100.0 * $grown_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 x %s, macros %.0f um2, core %.0f um2, %.1f%% expected (target %s%%)" \
  $cell_area $::env(FLOOR_AREA_GROWTH) $macro_area [expr {$core_width * $core_height}] $estimate $::env(FLOOR_UTILISATION)]
if {$estimate > $::env(FLOOR_UTILISATION) + 1.0} {
  puts "floorplan: warning, the fixed core leaves less than the growth allowance"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid, which the kit's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner -height $corner
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

set position [expr {$ring_offset + $corner}]
set previous {}
foreach name $south_pads {
  set pad [find_pad $name]
  if {$previous ne {} && ([is_supply $pad] || [is_supply $previous])} {
    set position [expr {$position + $gap}]
  }
  place_pad -row IO_SOUTH -location $position [$pad getName]
  set position [expr {$position + [[$pad getMaster] getWidth] / double($dbu)}]
  set previous $pad
}

# the other edges are sparse, so their pads sit at equal pitch, "-" leaving a slot empty; a slot that
# names several pads holds them abutting, centred on the slot
proc spread_pads {row names length} {
  set pitch [expr {$length / double([llength $names])}]
  set start [expr {$::ring_offset + $::corner}]
  set slot 0
  foreach group $names {
    if {$group ne "-"} {
      set widths {}
      foreach name $group {
        lappend widths [expr {[[[find_pad $name] getMaster] getWidth] / double($::dbu)}]
      }
      set location [expr {round($start + ($slot + 0.5) * $pitch - [tcl::mathop::+ {*}$widths] / 2.0)}]
      foreach name $group width $widths {
        place_pad -row $row -location $location [[find_pad $name] getName]
        set location [expr {$location + $width}]
      }
    }
    incr slot
  }
}
set edge_width [expr {$die_width - 2 * ($ring_offset + $corner)}]
set edge_height [expr {$die_height - 2 * ($ring_offset + $corner)}]
spread_pads IO_NORTH $north_pads $edge_width
spread_pads IO_EAST $east_pads $edge_height
spread_pads IO_WEST $west_pads $edge_height

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$::env(FLOOR_BONDPAD_UM)] $pads
remove_io_rows

# macro rows
set halo $::env(FLOOR_MACRO_HALO)
set channel $::env(FLOOR_MACRO_CHANNEL)

proc place_row {names orientation y} {
  set width [expr {($::channel) * ([llength $names] - 1)}]
  foreach name $names {
    set width [expr {$width + [[[find_macro $name] getMaster] getWidth] / double($::dbu)}]
  }
  set x [expr {$::core_x0 + ($::core_width - $width) / 2.0}]
  foreach name $names {
    set macro [find_macro $name]
    set x [expr {round($x / 0.48) * 0.48}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    $macro setPlacementStatus FIRM
    set x [expr {$x + [[$macro getMaster] getWidth] / double($::dbu) + $::channel}]
  }
}

proc row_height {names} {
  set height 0.0
  foreach name $names {
    set height [expr {max($height, [[[find_macro $name] getMaster] getHeight] / double($::dbu))}]
  }
  return $height
}

proc snap_row {y} {
  return [expr {round($y / $::row_height) * $::row_height}]
}

set row_a {u_dl0 u_replica u_dl1}
set row_b {u_dl2 u_dl3}
set row_c {u_echo0 u_echo1 u_hist0}
set row_d {u_echo2 u_echo3 u_hist1}

set row_a_y [expr {$core_y1 - [row_height $row_a]}]
set row_b_y [snap_row [expr {$row_a_y - $::env(FLOOR_LANE_CHANNEL) - [row_height $row_b]}]]
set row_c_y $core_y0
set row_d_y [snap_row [expr {$row_c_y + [row_height $row_c] + $::env(FLOOR_ENGINE_CHANNEL)}]]
set middle [expr {$row_b_y - $row_d_y - [row_height $row_d]}]
if {$middle < 2 * $halo} {
  error "core too short for the macro rows: [format %.1f $middle] um between rows B and D"
}
puts [format "floorplan: %.1f um between rows B and D" $middle]

place_row $row_a R0 $row_a_y
place_row $row_b MX $row_b_y
place_row $row_c MX $row_c_y
place_row $row_d R0 $row_d_y

# rows cut around every macro and its halo, and no cells in the channels inside a macro row
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [list $row_a $row_b $row_c $row_d] {
  set macros [lmap name $row {find_macro $name}]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set left [[lindex $macros [expr {$index - 1}]] getBBox]
    set right [[lindex $macros $index] getBBox]
    set y0 [expr {min([$left yMin], [$right yMin]) / double($dbu)}]
    set y1 [expr {max([$left yMax], [$right yMax]) / double($dbu)}]
    create_blockage -region [list [expr {[$left xMax] / double($dbu)}] $y0 [expr {[$right xMin] / double($dbu)}] $y1]
  }
}

# The sample receiver and parser keep to the south-west corner by the sample pads, and the
# sounding transmitter to the south-east corner. Only flops carry their unit's name after
# synthesis, so the regions hold the flops and the logic between them follows.
proc unit_region {name units x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[regexp "(^|\\.)${unit}\\." [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members instances of $units"
}

set south_top [expr {[[[find_macro u_echo2] getBBox] yMax] / double($dbu) + $halo}]
set west_edge [expr {[[[find_macro u_echo0] getBBox] xMin] / double($dbu) - $halo}]
set east_edge [expr {[[[find_macro u_hist0] getBBox] xMax] / double($dbu) + $halo}]
if {$::env(FLOOR_SOUTH_WEST_UNITS) ne ""} {
  unit_region south_west $::env(FLOOR_SOUTH_WEST_UNITS) $core_x0 $core_y0 $west_edge $south_top
}
if {$::env(FLOOR_SOUTH_EAST_UNITS) ne ""} {
  unit_region south_east $::env(FLOOR_SOUTH_EAST_UNITS) $east_edge $core_y0 $core_x1 $south_top
}

# The engines keep to the channel between rows C and D, which both rows' pins face. Left free,
# the placer drew most of the angle solver above row D, and its paths to the phase engine and
# the history macros then went round the row (run r12).
if {$::env(FLOOR_ENGINE_UNITS) ne ""} {
  set channel_x0 [expr {$::env(FLOOR_SOUTH_WEST_UNITS) eq "" ? $core_x0 : $west_edge}]
  set channel_x1 [expr {$::env(FLOOR_SOUTH_EAST_UNITS) eq "" ? $core_x1 : $east_edge}]
  set channel_y0 [expr {[[[find_macro u_echo0] getBBox] yMax] / double($dbu) + $halo}]
  set channel_y1 [expr {[[[find_macro u_echo2] getBBox] yMin] / double($dbu) - $halo}]
  unit_region engines $::env(FLOOR_ENGINE_UNITS) $channel_x0 $channel_y0 $channel_x1 $channel_y1
}

write_db $build/floorplan.odb
