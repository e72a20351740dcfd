# Floorplan of ilkn_bridge: outline, macros, taps, blockages and pins

source flow/config.tcl
file mkdir $results_dir $reports_dir

# Libraries and netlist
read_views $slow_libs
read_verilog $netlist
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Scan flops
# Swapped before the outline is sized, so that the outline counts the scan netlist.
source flow/scan_swap.tcl

# Outline
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isPad]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured_cell_area $cell_area
if {$cell_area_um2 ne "netlist"} {
  set cell_area $cell_area_um2
}

if {[llength $die_size_um] == 2} {
  lassign $die_size_um die_width die_height
} else {
  set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
  set die_height [expr {sqrt($core_area / $aspect_ratio)}]
  set die_height [expr {round($die_height / $outline_grid_um) * $outline_grid_um}]
  set die_width  [expr {$aspect_ratio * $die_height}]
}
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
# The rows stop one row short of the north and south edges, so that the outer
# rails and their vias stay inside the die; macros still sit on the edges.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset_um $die_width [expr {$die_height - $core_inset_um}]]

# Tracks
source $tracks_script

# Macros
# Each port's two ingress macros face their pins (west edge, M4) into a shared
# channel: the western one is mirrored. Pairs sit flush with the south edge, two
# at each end; egress macros sit flush with the north edge at the east side of
# their port's quarter.
proc port_macros {master_name unit} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp {g_port\\?\[([0-9]+)\\?\][./\\]+([A-Za-z_0-9]+)} [$inst getName] -> port owner]
        && $owner eq $unit} {
      dict lappend found $port $inst
    }
  }
  dict for {port insts} $found {
    dict set found $port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  }
  return $found
}

set ingress [port_macros $ingress_macro u_ingress_buffer]
set egress  [port_macros $egress_macro u_egress_buffer]
if {[dict size $ingress] != 4 || [dict size $egress] != 4} {
  error "expected four ports of macros, found ingress [dict keys $ingress] and egress [dict keys $egress]"
}

set ingress_master [$db findMaster $ingress_macro]
set egress_master  [$db findMaster $egress_macro]
set ingress_width  [to_um [$ingress_master getWidth]]
set egress_width   [to_um [$egress_master getWidth]]
set egress_height  [to_um [$egress_master getHeight]]
set pair_width     [expr {2 * $ingress_width + $ingress_channel_um}]
set quarter_width  [expr {$die_width / 4.0}]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set pair_x [dict create]
set slot 0
foreach port $ingress_west_ports {
  dict set pair_x $port [expr {$slot * $pair_width}]
  incr slot
}
set slot [llength $ingress_east_ports]
foreach port $ingress_east_ports {
  dict set pair_x $port [expr {$die_width - $slot * $pair_width}]
  incr slot -1
}

dict for {port insts} $ingress {
  lassign $insts west_macro east_macro
  set x [dict get $pair_x $port]
  set x_east [expr {$x + $ingress_width + $ingress_channel_um}]
  if {$x_east + $ingress_width > $die_width} {
    set x_east [expr {$die_width - $ingress_width}]
  }
  place_fixed $west_macro $x 0 MY
  place_fixed $east_macro $x_east 0 R0
}
dict for {port insts} $egress {
  set x [expr {($port + 1) * $quarter_width - $egress_width}]
  place_fixed [lindex $insts 0] $x [expr {$die_height - $egress_height}] R0
}

# Keep-outs and taps
set halo [um $macro_halo_um]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# Ingress channels
# Soft blockages keep the global placer out of the pin channels, which the
# macro pins' wires and their hold buffers need; repair may still use them.
dict for {port insts} $ingress {
  set west_box [[lindex $insts 0] getBBox]
  set east_box [[lindex $insts 1] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$west_box xMax] + $halo}] 0 \
    [expr {[$east_box xMin] - $halo}] [expr {[$west_box yMax] + $halo}]]
  $blockage setSoft
}

# M7 reservation
# Evenly spaced bands across the whole width hold a third of the layer's tracks
# free for the lanes that the top level routes over the block.
set reserved [$db getTech]
set reserved [$reserved findLayer $reserved_layer]
set reserved_grid   [$block findTrackGrid $reserved]
set reserved_tracks [$reserved_grid getGridX]
set track_count     [llength $reserved_tracks]
set band_period     [expr {$track_count / $reserved_bands}]
set band_tracks     [expr {int(ceil($band_period * $reserved_share))}]
set band_start      [expr {($track_count - $band_period * $reserved_bands) / 2 + ($band_period - $band_tracks) / 2}]
set half_wire       [expr {[$reserved getWidth] / 2}]

set band_list {}
for {set band 0} {$band < $reserved_bands} {incr band} {
  set first [expr {$band_start + $band * $band_period}]
  set last  [expr {$first + $band_tracks - 1}]
  set x1 [expr {[lindex $reserved_tracks $first] - $half_wire}]
  set x2 [expr {[lindex $reserved_tracks $last] + $half_wire}]
  odb::dbObstruction_create $block $reserved $x1 0 $x2 [um $die_height]
  lappend band_list [list $x1 $x2]
}

set report [open $reports_dir/m7_reservation.rpt w]
puts $report "$reserved_layer reservation: $reserved_bands bands of $band_tracks tracks every $band_period tracks"
puts $report [format "reserved %d of %d tracks (%.1f %%), pitch %.3f um" \
  [expr {$reserved_bands * $band_tracks}] $track_count \
  [expr {100.0 * $reserved_bands * $band_tracks / $track_count}] \
  [to_um [expr {[lindex $reserved_tracks 1] - [lindex $reserved_tracks 0]}]]]
puts $report "band   x_from_um   x_to_um"
set band 0
foreach box $band_list {
  puts $report [format "%4d %11.3f %9.3f" $band [to_um [lindex $box 0]] [to_um [lindex $box 1]]]
  incr band
}
close $report

# Pin slots
# Tracks of a layer within a span, every pin_track_step tracks, away from the
# supply straps that the grid will put on the same layer and from the M7 bands.
proc strap_intervals {settings} {
  set intervals {}
  set width   [dict get $settings width]
  set pitch   [dict get $settings pitch]
  set first   [dict get $settings offset]
  set second  [expr {$first + $width + [dict get $settings spacing]}]
  for {set x 0.0} {$x < $::die_width} {set x [expr {$x + $pitch}]} {
    foreach start [list [expr {$x + $first}] [expr {$x + $second}]] {
      lappend intervals [list [um [expr {$start - $::pin_strap_clearance_um}]] \
                              [um [expr {$start + $width + $::pin_strap_clearance_um}]]]
    }
  }
  return $intervals
}

set clearance [um $pin_strap_clearance_um]
set m7_straps {}
set strap_pair [um [expr {2 * $m7_strap_width_um + $m7_strap_spacing_um}]]
for {set band 0} {$band < [llength $band_list]} {incr band} {
  set free_from [lindex $band_list $band 1]
  if {$band + 1 < [llength $band_list]} {
    set free_to [lindex $band_list [expr {$band + 1}] 0]
  } else {
    set free_to [expr {$free_from + [lindex $band_list 1 0] - [lindex $band_list 0 1]}]
  }
  set start [expr {($free_from + $free_to - $strap_pair) / 2}]
  lappend m7_straps [list [expr {$start - $clearance}] [expr {$start + $strap_pair + $clearance}]]
}

set blocked_by_layer [dict create \
  M5 [strap_intervals $m5_strap] \
  M7 [concat $m7_straps [lmap box $band_list {
        list [expr {[lindex $box 0] - $clearance}] [expr {[lindex $box 1] + $clearance}]}]]]

proc edge_slots {layers from to} {
  set slots {}
  foreach layer_name $layers {
    set layer  [[$::db getTech] findLayer $layer_name]
    set grid   [$::block findTrackGrid $layer]
    set blocked {}
    if {[dict exists $::blocked_by_layer $layer_name]} {
      set blocked [dict get $::blocked_by_layer $layer_name]
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set index 0
    foreach track $tracks {
      if {$track < $from || $track > $to || [incr index] % $::pin_track_step != 0} {
        continue
      }
      set free 1
      foreach interval $blocked {
        if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spread names evenly over slots, in order
proc spread_pins {names slots edge} {
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "$count pins for $available slots on the $edge edge"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]]
    lappend placed [list [lindex $names $i] {*}$slot]
  }
  return $placed
}

proc place_edge_pins {placements edge} {
  foreach placement $placements {
    lassign $placement name track layer_name
    set layer  [[$::db getTech] findLayer $layer_name]
    set width  [to_um [$layer getWidth]]
    set length $::pin_length_um
    set along  [to_um $track]
    switch $edge {
      north {
        set location [list $along [expr {$::die_height - $length / 2}]]
        set size     [list $width $length]
      }
      south {
        set location [list $along [expr {$length / 2}]]
        set size     [list $width $length]
      }
      west {
        set location [list [expr {$length / 2}] $along]
        set size     [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# North edge: forwarded clock at the centre, MAC pins over their port's quarter
set clock_x [expr {$die_width / 2 + 2 * $macro_halo_um}]
set clock_slots [edge_slots M5 [um $clock_x] [um [expr {$clock_x + 1}]]]
place_edge_pins [list [list [lindex $north_clock_pins 0] {*}[lindex $clock_slots 0]]] north
set clock_track [lindex $clock_slots 0 0]

dict for {port insts} $egress {
  set quarter_from [um [expr {$port * $quarter_width + $edge_tolerance_um}]]
  set macro_from   [expr {[[[lindex $insts 0] getBBox] xMin] - $halo}]
  set slots {}
  foreach slot [edge_slots $north_pin_layers $quarter_from $macro_from] {
    if {abs([lindex $slot 0] - $clock_track) > [um 1.0]} {
      lappend slots $slot
    }
  }
  set names [pins_matching [string map [list @ $port] $mac_pin_patterns]]
  place_edge_pins [spread_pins $names $slots north] north
}

# South edge: Interlaken pins across the centre third
set south_slots [edge_slots $south_pin_layers [um [expr {$die_width / 3}]] [um [expr {2 * $die_width / 3}]]]
place_edge_pins [spread_pins [pins_matching $ilkn_pin_patterns] $south_slots south] south

# West edge: AXI, clock, reset and test pins above the first ingress pair, the
# clock input at the middle of the edge
set first_pair [[lindex [dict get $ingress [lindex $ingress_west_ports 0]] 0] getBBox]
set west_from  [expr {[$first_pair yMax] + $halo + [um $west_pin_margin_um]}]
set west_to    [um [expr {$die_height - $west_pin_margin_um}]]
set west_slots [edge_slots $west_pin_layers $west_from $west_to]
set west_names [lsearch -all -inline -not -exact [pins_matching $west_pin_patterns] $west_clock_pin]

set middle [um [expr {$die_height / 2}]]
set clock_index 0
foreach slot $west_slots {
  if {[lindex $slot 0] >= $middle} {
    break
  }
  incr clock_index
}
set clock_slot [lindex $west_slots $clock_index]
set west_slots [lreplace $west_slots [expr {$clock_index - 2}] [expr {$clock_index + 2}]]
place_edge_pins [list [list $west_clock_pin {*}$clock_slot]] west
place_edge_pins [spread_pins $west_names $west_slots west] west

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 9]"
}

# Floorplan report
set core_area [expr {$die_width * ($die_height - 2 * $core_inset_um)}]
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "cell area      %.1f um2 (measured %.1f um2)" $cell_area $measured_cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report "macro                                              master              x_um     y_um  orient"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-50s %-16s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
  }
}
close $report

write_db  $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
