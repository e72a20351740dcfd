# Floorplan and scan check of a saved layout stage
#
# openroad -exit scripts/check_floorplan.tcl with CHECK_DEF (the stage's DEF)
# and CHECK_STAGE (floorplan or place). Exits 1 when any rule fails or
# cannot be judged.

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr ::failures
  }
}

set die    [$block getDieArea]
set width  [to_um [$die dx]]
set height [to_um [$die dy]]
set tolerance $edge_tolerance_um

# Outline
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.01 * $aspect_ratio}] \
  [format "%.3f x %.3f um, ratio %.3f, long edges north and south" $width $height $ratio]

# Utilization
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([to_um [$core dx]] * [to_um [$core dy]])}]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $core_utilization) <= $utilization_band}] \
    [format "%.2f %% (cells %.0f um2, macros %.0f um2), band %.1f +- %.1f %%" [expr {100 * $utilization}] \
      $cell_area $macro_area [expr {100 * $core_utilization}] [expr {100 * $utilization_band}]]
} else {
  verdict utilization [expr {$utilization <= $place_util_limit}] \
    [format "%.2f %% after placement, limit %.0f %%" [expr {100 * $utilization}] [expr {100 * $place_util_limit}]]
}

# Macros
proc port_of {inst} {
  if {[regexp {g_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port]} {
    return $port
  }
  return -1
}

set ingress [dict create]
set egress  [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $ingress_macro} {
    dict lappend ingress [port_of $inst] $inst
  } elseif {$master_name eq $egress_macro} {
    dict lappend egress [port_of $inst] $inst
  }
}
verdict macro_count [expr {[dict size $ingress] == 4 && [dict size $egress] == 4
                           && [llength [concat {*}[dict values $ingress]]] == 8}] \
  "ports [lsort [dict keys $ingress]] with ingress pairs, [lsort [dict keys $egress]] with egress macros"

set quarter [expr {$width / 4}]
dict for {port insts} $ingress {
  set pair [lsort -real -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [to_um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set flush [expr {[to_um [$west_box yMin]] <= $tolerance && [to_um [$east_box yMin]] <= $tolerance}]
  set facing [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}}]
  if {$port in $ingress_west_ports} {
    set at_end [expr {[to_um [$east_box xMax]] <= $width / 3}]
  } else {
    set at_end [expr {[to_um [$west_box xMin]] >= 2 * $width / 3}]
  }
  verdict "ingress_pair_$port" [expr {$flush && $facing && $at_end && $channel >= $ingress_channel_min_um}] \
    [format "south flush %d, orient %s/%s (pins into the channel %d), channel %.2f um, at its end %d" \
      $flush [$west getOrient] [$east getOrient] $facing $channel $at_end]
}
dict for {port insts} $egress {
  set inst [lindex $insts 0]
  set box  [$inst getBBox]
  set quarter_end [expr {($port + 1) * $quarter}]
  set flush [expr {abs([to_um [$box yMax]] - $height) <= $tolerance}]
  set east_side [expr {[to_um [$box xMax]] <= $quarter_end + $tolerance
                       && [to_um [$box xMax]] >= $quarter_end - 2 * $macro_halo_um}]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  verdict "egress_$port" [expr {$flush && $east_side && $pins_west}] \
    [format "north flush %d, east side of quarter %d, orient %s" $flush $east_side [$inst getOrient]]
}

# Keep-outs
set halo_missing {}
foreach inst [concat {*}[dict values $ingress] {*}[dict values $egress]] {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [to_um [$halo xMin]] < $macro_halo_um - 0.001} {
    lappend halo_missing [$inst getName]
  }
}
verdict halos [expr {[llength $halo_missing] == 0}] \
  "every macro has a keep-out of $macro_halo_um um; missing: [llength $halo_missing]"

set rows_in_halo 0
foreach inst [concat {*}[dict values $ingress] {*}[dict values $egress]] {
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo_um * $dbu) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr rows_in_halo
    }
  }
}
verdict rows_clear_of_macros [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside a macro keep-out"

set channel_blockages 0
dict for {port insts} $ingress {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
      incr channel_blockages
      break
    }
  }
}
verdict channel_blockages [expr {$channel_blockages == [dict size $ingress]}] \
  "$channel_blockages of [dict size $ingress] ingress channels hold a soft blockage"

# M7 reservation
set reserved [$tech findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands  [lsort -integer -index 0 $bands]
set tracks [[$block findTrackGrid $reserved] getGridX]
set inside 0
foreach track $tracks {
  foreach band $bands {
    if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
      incr inside
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($inside) / [llength $tracks] : 0}]
set pitches {}
for {set i 1} {$i < [llength $bands]} {incr i} {
  lappend pitches [expr {[lindex $bands $i 0] - [lindex $bands [expr {$i - 1}] 0]}]
}
set even [expr {[llength $pitches] > 0
                && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= [lindex $tracks 1] - [lindex $tracks 0]}]
set spans [expr {[llength $pitches] > 0
                 && [lindex $bands 0 0] < [lindex $pitches 0]
                 && [$die xMax] - [lindex $bands end 1] < [lindex $pitches 0]}]
verdict m7_reservation [expr {$share >= $reserved_share - 0.005 && $even && $spans}] \
  [format "%d bands hold %d of %d tracks (%.1f %%), evenly spaced %d, across the width %d" \
    [llength $bands] $inside [llength $tracks] [expr {100 * $share}] $even $spans]

# Pins
proc side_of {box} {
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set first_pair_top 0
foreach inst [dict get $ingress [lindex $ingress_west_ports 0]] {
  set first_pair_top [expr {max($first_pair_top, [[$inst getBBox] yMax])}]
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  incr pin_count
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set side  [side_of $box]
  set x     [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend pin_faults "$name on [$layer getName]"
  }
  if {$layer eq $reserved} {
    foreach band $bands {
      if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
        lappend pin_faults "$name in a reserved band"
      }
    }
  }
  if {[regexp {^mac([0-9])_} $name -> port]} {
    if {$side ne "north" || $x < $port * $quarter || $x > ($port + 1) * $quarter} {
      lappend pin_faults "$name at $side [format %.1f $x], outside quarter $port of the north edge"
    }
  } elseif {[matches $name $north_clock_pins]} {
    if {$side ne "north"} {
      lappend pin_faults "$name on the $side edge"
    }
  } elseif {[matches $name $ilkn_pin_patterns]} {
    if {$side ne "south" || $x < $width / 3 || $x > 2 * $width / 3} {
      lappend pin_faults "$name at $side [format %.1f $x], outside the south centre third"
    }
  } elseif {[matches $name $west_pin_patterns]} {
    if {$side ne "west" || $y * $dbu < $first_pair_top} {
      lappend pin_faults "$name at $side [format %.1f $y], not on the west edge above the first ingress pair"
    }
  } else {
    lappend pin_faults "$name has no side rule"
  }
}
verdict pins [expr {[llength $pin_faults] == 0 && $pin_count > 0}] \
  "$pin_count signal pins, [llength $pin_faults] misplaced [lrange $pin_faults 0 4]"

# Supply pins and grid
if {$stage ne "floorplan"} {
  set supply_layers {}
  foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend supply_layers "no $net_name"
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on $supply_layers"

  # Signal pins clear of the straps on their layer
  set straps [dict create]
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict lappend straps [[$wire getTechLayer] getName] \
            [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set spacing [expr {round(0.04 * $dbu)}]
  set touching {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {![dict exists $straps $layer_name]} {
          continue
        }
        foreach strap [dict get $straps $layer_name] {
          lassign $strap x1 y1 x2 y2
          if {[$box xMax] + $spacing > $x1 && [$box xMin] - $spacing < $x2
              && [$box yMax] + $spacing > $y1 && [$box yMin] - $spacing < $y2} {
            lappend touching [$bterm getName]
            break
          }
        }
      }
    }
  }
  verdict pins_clear_of_straps [expr {[llength $touching] == 0}] \
    "[llength $touching] signal pins within 0.04 um of a supply strap [lrange $touching 0 4]"

  # Taps within reach of every cell in its row
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set limit [expr {round($tap_limit_um * $dbu)}]
  set far {}
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest $limit
    if {[dict exists $taps [$box yMin]]} {
      foreach tap [dict get $taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
      }
    }
    if {$nearest >= $limit} {
      lappend far [$inst getName]
    }
  }
  verdict taps [expr {[llength $far] == 0 && $checked > 0}] \
    "[llength $far] of $checked cells farther than $tap_limit_um um from a tap in their row [lrange $far 0 2]"
}

# Port buffers within reach of the data pins
if {$stage ne "floorplan"} {
  set far_pins {}
  set data_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"
        || ![regexp [join $port_buffer_far_patterns |] [$bterm getName]]} {
      continue
    }
    incr data_pins
    if {[port_needs_buffer $bterm [pin_location $bterm]]} {
      lappend far_pins [$bterm getName]
    }
  }
  verdict port_buffers [expr {[llength $far_pins] == 0 && $data_pins > 0}] \
    "[llength $far_pins] of $data_pins data pins meet logic or a cell beyond $port_buffer_reach_um um [lrange $far_pins 0 2]"
}

# Scan chains
# Repair may buffer scan nets, also with pairs of inverters and with clock
# buffers and inverters, so loads are followed through them with their polarity.
proc sinks_through_repeaters {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind eq "none"} {
      lappend sinks [list $iterm $inverted]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_through_repeaters [$output getNet] \
                            [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list $bterm $inverted]
  }
  return $sinks
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![scan_excluded_inst [$inst getName]]} {
      lappend scan_flops $inst
    }
  }
  set lengths {}
  set parities {}
  set chain_faults {}
  set visited [dict create]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_faults "$scan_in_port\[$chain\] unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set ended 0
    while {!$ended} {
      set next {}
      set parity 0
      foreach sink [sinks_through_repeaters $net] {
        lassign $sink term inverted
        if {[string match "*/SI" [$term getName]]} {
          lappend next $term
          set parity $inverted
        } elseif {[$term getName] eq "$scan_out_port\[$chain\]"} {
          set ended 1
          set parity $inverted
        }
      }
      incr inversions $parity
      if {$ended} {
        break
      }
      if {[llength $next] != 1} {
        lappend chain_faults "chain $chain breaks after $length flops ([llength $next] scan inputs)"
        break
      }
      set flop [[lindex $next 0] getInst]
      if {[dict exists $visited [$flop getName]]} {
        lappend chain_faults "chain $chain loops at [$flop getName]"
        break
      }
      dict set visited [$flop getName] $chain
      incr length
      incr inversions
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain ends open at [$flop getName]"
        break
      }
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2 ? "inverting" : "true"}]
  }

  # Scan enable
  set enable_faults 0
  set enabled [dict create]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net ne "NULL"} {
    foreach sink [sinks_through_repeaters $enable_net] {
      lassign $sink term inverted
      if {!$inverted && [string match "*/SE" [$term getName]]} {
        dict set enabled [[$term getInst] getName] 1
      }
    }
  }
  foreach flop $scan_flops {
    if {![dict exists $enabled [$flop getName]]} {
      incr enable_faults
    }
  }

  set stitched [dict size $visited]
  set balanced 0
  if {[llength $lengths] == $scan_chain_count && $stitched > 0} {
    set mean [expr {double($stitched) / $scan_chain_count}]
    set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
    set balanced [expr {$spread <= $scan_balance}]
  } else {
    set spread 1.0
  }
  verdict scan_chains [expr {[llength $chain_faults] == 0 && $stitched == [llength $scan_flops] && $balanced}] \
    [format "%d chains of %s flops, %d of %d scan flops stitched, spread %.1f %% (limit %.0f %%) %s" \
      [llength $lengths] [lsort -integer -unique $lengths] $stitched [llength $scan_flops] \
      [expr {100 * $spread}] [expr {100 * $scan_balance}] [lrange $chain_faults 0 2]]
  verdict scan_enable [expr {$enable_faults == 0 && [llength $scan_flops] > 0}] \
    "$enable_faults of [llength $scan_flops] scan flops without $scan_enable_port on SE"
  puts "INFO  scan chain polarity, scan_in to scan_out: $parities"
}

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed on $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all rules pass on $::env(CHECK_DEF)"
