# Clock tree of ilkn_bridge

source flow/config.tcl
source flow/config_backend.tcl

# Libraries and design at the slow corner
# With both corners in one session the divided clocks take the slow latency up
# to their dividers at the fast corner too, and hold repair then pads thousands
# of crossings that meet hold. The fast corner is judged one corner at a time.
read_views $slow_libs
read_db $results_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc driver_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Clock hub cells
# The clock muxes are the cells that scan_clk reaches, behind its port buffer.
# The hub also takes the divider flops, the synchronizer that releases their
# clear, and every gate on the dividers' own nets and on the muxes' inputs, so
# that no wire of the divided clock path leaves the hub.
set scan_clock_net [get_nets -of_objects [get_ports scan_clk]]
set scan_clock_loads [get_pins -of_objects $scan_clock_net -filter "direction == input"]
if {[llength $scan_clock_loads] == 1
    && [get_property [get_lib_cells -of_objects [get_cells -of_objects $scan_clock_loads]] is_buffer]} {
  set scan_clock_net [output_net [get_cells -of_objects $scan_clock_loads]]
}
set muxes {}
foreach pin [get_pins -of_objects $scan_clock_net -filter "direction == input"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {$name ni $muxes} {
    lappend muxes $name
  }
}
if {[llength $muxes] != 3} {
  error "expected three clock muxes on scan_clk, found $muxes"
}

# Clock muxes as AO22
# Synthesis forms each mux as a hazard-free OA222, (select_n | scan)
# (select | clock) (scan | clock), in which the clock passes two series stacks.
# The select is static, so an AO22 of the same function, clock and select_n or
# scan and select, serves. It takes the OA222's name and nets, before the
# constraints name its output as a clock root.
proc mux_as_ao22 {name scan_net} {
  set old [$::block findInst $name]
  if {![string match OA222* [[$old getMaster] getName]]} {
    error "clock mux $name is a [[$old getMaster] getName], not an OA222"
  }
  set groups {}
  set uses [dict create]
  foreach group {A B C} {
    set pair [list [[$old findITerm ${group}1] getNet] [[$old findITerm ${group}2] getNet]]
    lappend groups $pair
    foreach net $pair {
      dict incr uses $net
    }
  }
  set clock_net ""
  dict for {net count} $uses {
    if {$count == 2 && $net ne $scan_net} {
      set clock_net $net
    }
  }
  foreach pair $groups {
    lassign $pair first second
    set other [expr {$first eq $scan_net || $first eq $clock_net ? $second : $first}]
    if {$scan_net in $pair && $clock_net ni $pair} {
      set select_n $other
    } elseif {$clock_net in $pair && $scan_net ni $pair} {
      set select $other
    }
  }
  if {$clock_net eq "" || ![info exists select] || ![info exists select_n]} {
    error "clock mux $name does not have the OA222 mux form"
  }

  set location [$old getLocation]
  set output [[$old findITerm Y] getNet]
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_mux_cell] $name]
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  foreach {pin net} [list A1 $clock_net A2 $select_n B1 $scan_net B2 $select Y $output] {
    [$new findITerm $pin] connect $net
  }
}

set scan_mux_input [$block findNet [get_full_name $scan_clock_net]]
foreach name $muxes {
  mux_as_ao22 $name $scan_mux_input
}

# Constraints
set ::clock_tree_built 0
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set dividers [divider_cells]
if {[llength $dividers] != 2} {
  error "expected two divider flops, found $dividers"
}
set half_divider [get_full_name [get_cells [lindex $divider_patterns 0]]]
set divider_syncs [divider_sync_cells]
if {[llength $divider_syncs] != 2} {
  error "expected two divider synchronizer flops, found $divider_syncs"
}

proc net_drivers {net} {
  set found {}
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc driving_insts {iterm} {
  return [net_drivers [$iterm getNet]]
}

proc is_register {inst} {
  return [get_property [get_cells [$inst getName]] is_sequential]
}

set hub [concat $muxes $dividers $divider_syncs]
set hub_nets {}
foreach name [concat $muxes $dividers] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach driver [driving_insts $iterm] {
        if {![is_register $driver] && [$driver getName] ni $hub} {
          lappend hub [$driver getName]
        }
      }
    }
  }
}
foreach name $dividers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend hub_nets [$iterm getNet]
    }
  }
}
foreach name $hub {
  set inst [$block findInst $name]
  if {[string match INV* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend hub_nets [$iterm getNet]
      }
    }
  }
}
foreach net $hub_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_register $inst] && [$inst getName] ni $hub} {
      lappend hub [$inst getName]
    }
  }
}

# Core mux and divided muxes, by what they select
set mux_of [dict create]
foreach name $muxes {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getName] eq $west_clock_pin} {
      dict set mux_of core $name
    }
    foreach inverter [driving_insts $iterm] {
      foreach input [$inverter getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        foreach source [driving_insts $input] {
          if {[$source getName] eq $half_divider} {
            dict set mux_of half $name
          } elseif {[$source getName] in $dividers} {
            dict set mux_of port $name
          }
        }
      }
    }
  }
}
foreach kind {core half port} {
  if {![dict exists $mux_of $kind]} {
    error "no $kind clock mux among $muxes"
  }
}
set core_mux [dict get $mux_of core]
set half_mux [dict get $mux_of half]
set port_mux [dict get $mux_of port]
puts "clock hub: core mux $core_mux, half mux $half_mux, port mux $port_mux, [llength $hub] cells"

# Hub at the die centre
# The cells are put in a small block at the centre and legalized with the rest.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slot 0
foreach name $hub {
  set inst [$block findInst $name]
  set column [expr {$slot % 4}]
  set row    [expr {$slot / 4}]
  $inst setLocation [expr {$centre_x + $column * [um [expr {$hub_spread_um / 3.0}]]}] \
                    [expr {$centre_y + $row * $row_height}]
  $inst setPlacementStatus PLACED
  incr slot
}

# Divided clock path
# The dividers, the inverters behind them and the muxes are the divided clocks'
# own insertion delay, so they take the fast threshold and a stronger inverter.
proc swap_vt {name {size {}}} {
  set inst   [$::block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL target
  if {$size ne ""} {
    regsub {x[0-9]+_} $target "x${size}_" target
  }
  $inst swapMaster [[ord::get_db] findMaster $target]
}
foreach name [concat $dividers $half_mux $port_mux $core_mux] {
  swap_vt $name
}
foreach mux [list $half_mux $port_mux] {
  foreach iterm [[$block findInst $mux] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach inverter [driving_insts $iterm] {
      if {![string match INV* [[$inverter getMaster] getName]]} {
        continue
      }
      foreach input [$inverter getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        foreach source [driving_insts $input] {
          if {[lsearch -exact $dividers [$source getName]] >= 0} {
            swap_vt [$inverter getName] 3
          }
        }
      }
    }
  }
}
detailed_placement

# Trunk
# Two buffers carry clk_core from the west pin to the core mux on the trunk
# rule, one at the pin and one halfway; the tree builder leaves the trunk nets alone.
set clock_pin_box [[lindex [[$block findBTerm $west_clock_pin] getBPins] 0] getBBox]
set trunk_y [expr {double([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2 / $dbu}]
set trunk_cell $trunk_buffer
set trunk_start [insert_buffer -buffer_cell $trunk_cell -net $west_clock_pin \
  -location [list 3.0 $trunk_y] -buffer_name clock_trunk_west -net_name clock_trunk_west]
set trunk_middle [insert_buffer -buffer_cell $trunk_cell \
  -net [get_full_name [output_net $trunk_start]] \
  -location [list [expr {double($centre_x) / $dbu / 2}] $trunk_y] \
  -buffer_name clock_trunk_middle -net_name clock_trunk_middle]
set trunk_cells [list $trunk_start $trunk_middle]
set trunk_nets  [list [get_nets $west_clock_pin] [output_net $trunk_start] [output_net $trunk_middle]]

# scan_clk, beside the trunk: its port buffer at the pin takes the trunk's
# buffer cell, and a second one halfway to the hub drives the muxes.
set scan_port_buffer [$block findInst [get_full_name [get_cells -of_objects $scan_clock_loads]]]
if {$scan_clock_net ne [get_nets -of_objects [get_ports scan_clk]]} {
  set scan_pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set scan_y [expr {double([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2 / $dbu}]
  $scan_port_buffer swapMaster [[ord::get_db] findMaster $trunk_buffer]
  $scan_port_buffer setLocation [um 3.0] [um $scan_y]
  set scan_middle [insert_buffer -buffer_cell $trunk_buffer -net [get_full_name $scan_clock_net] \
    -location [list [expr {double($centre_x) / $dbu / 2}] $scan_y] \
    -buffer_name scan_clock_middle -net_name scan_clock_middle]
  lappend trunk_cells [$scan_port_buffer getName] $scan_middle
  lappend trunk_nets $scan_clock_net [output_net $scan_middle]
}
detailed_placement
set_dont_touch [get_cells $trunk_cells]
set_dont_touch $trunk_nets

# Forwarded clock pins
# A buffer that synthesis put between a divided mux and its pin is taken out, so
# that the tree builder starts at the mux. The pins are taken off while the
# trees are built, since the tree builder would hang them on a leaf, and are
# driven from the mux output at the hub afterwards, with repeaters every
# pin_repeater_um.
proc bypass_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  # The buffer's loads, the pin among them, move to its input net, which may
  # also carry the tree's sinks.
  odb::dbInst_destroy $inst
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

set forwarded_pins {}
foreach {port mux} [list clk_half_out $half_mux clk_port_out $port_mux] {
  set bterm [$block findBTerm $port]
  while {1} {
    set driver [lindex [net_drivers [$bterm getNet]] 0]
    if {[$driver getName] eq $mux} {
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "$port is driven by [$driver getName], not by a buffer behind $mux"
    }
    puts "clock tree: buffer [$driver getName] taken out between $mux and $port"
    bypass_buffer $driver
  }
  set mux_net [$bterm getNet]
  $bterm disconnect
  lappend forwarded_pins [list $bterm $mux_net]
}

set core_root_net [$block findNet [get_full_name [output_net [get_cells $core_mux]]]]
set core_tree_net $core_root_net

# Sinks kept off the tree builder
# The SRAMs would get a macro tree of their own, clocked well before the
# registers, and the dividers and their reset synchronizer would sit at the
# leaves of the core tree. All are connected after the tree is built.
set macro_pins {}
foreach iterm [$core_tree_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins [list [$iterm getInst] [$iterm getMTerm]]
  }
}
set divider_pins {}
foreach name [concat $dividers $divider_syncs] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq $core_tree_net} {
      lappend divider_pins [list [$iterm getInst] [$iterm getMTerm]]
    }
  }
}
foreach pin [concat $macro_pins $divider_pins] {
  [[lindex $pin 0] getITerm [lindex $pin 1]] disconnect
}
puts "clock tree: [llength $macro_pins] SRAM and [llength $divider_pins] divider and synchronizer clock pins held off the tree"

# Clock trees
# The divided trees do not wait for the core tree; their own depth sets where
# their sinks land against the core sinks.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew_ps -max_slew $clock_max_slew_ps \
  -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance_um \
  -no_tree_balance

# Dividers and their synchronizer at the root of the core tree
foreach pin $divider_pins {
  [[lindex $pin 0] getITerm [lindex $pin 1]] connect $core_root_net
}

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own at its clock pin, fed from the net that
# feeds the leaf buffer nearest to the pin. It then lands among the registers,
# and its pin and wire load no leaf. An SRAM is clocked every cycle, so only
# leaves that reach the core root through buffers alone qualify, never one
# behind a clock gate.
proc ungated {net} {
  while {$net ne $::core_root_net} {
    set driver [lindex [net_drivers $net] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

set leaf_nets {}
set seen_leaves {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set driver [driver_of $pin]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set leaf_name [get_full_name $cell]
  if {$leaf_name in $seen_leaves || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    continue
  }
  lappend seen_leaves $leaf_name
  set leaf_input [get_pins -of_objects $cell -filter "direction == input"]
  set inst [$block findInst $leaf_name]
  set leaf_net [$block findNet [get_full_name [get_nets -of_objects $leaf_input]]]
  if {[ungated $leaf_net]} {
    lappend leaf_nets [list [$inst getLocation] [$leaf_net getName]]
  }
}
foreach pin $macro_pins {
  lassign $pin inst mterm
  set box [[$inst getITerm $mterm] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign [lindex $leaf 0] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  [$inst getITerm $mterm] connect [$block findNet $best]
  set macro_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [$mterm getName]"]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $macro_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_sram -net_name clock_sram
  puts [format "clock tree: %s from %s, %.1f um away" [$inst getName] $best [expr {double($best_distance) / $dbu}]]
}

# Forwarded clock pins on their roots
set pin_locations {}
set hub_x [expr {double($centre_x) / $dbu}]
set hub_y [expr {double($centre_y) / $dbu}]
foreach pin $forwarded_pins {
  lassign $pin bterm root_net
  $bterm connect $root_net
  set port [$bterm getName]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set length [expr {abs($pin_x - $hub_x) + abs($pin_y - $hub_y)}]
  set stages [expr {max(1, int(ceil($length / $pin_repeater_um)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set repeater [expr {$stage == 0 ? $pin_first_repeater : $trunk_cell}]
    set cell [insert_buffer -buffer_cell $repeater -load_pins [get_ports $port] \
      -location [list [expr {$hub_x + $share * ($pin_x - $hub_x)}] [expr {$hub_y + $share * ($pin_y - $hub_y)}]] \
      -buffer_name ${port}_drive -net_name ${port}_pin]
    set_dont_touch [get_cells $cell]
  }
  lappend pin_locations [list $port [list $pin_x [expr {$pin_y - 2.0}]]]
  puts "clock tree: $port driven from [$root_net getName] through $stages repeaters"
}
detailed_placement

# Core root delay
# The divided sinks sit behind a divider, an inverter and a mux, about 100 ps
# at SS that their trees, as wide as the core tree, cannot win back. A buffer
# between the divider taps and the core tree unloads the core mux, so the
# dividers switch earlier, and delays the core sinks by about as much.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set tree_inputs {}
foreach pin [get_pins -of_objects [output_net [get_cells $core_mux]] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ni [concat $dividers $divider_syncs]} {
    lappend tree_inputs $pin
  }
}
set delay_cells {}
for {set step 0} {$step <= $root_delay_steps} {incr step} {
  estimate_parasitics -placement
  lassign [clock_arrivals clk_core 4] core_mean core_latest
  set divided_mean 0
  foreach clock_name {clk_half clk_port} {
    set divided_mean [expr {max($divided_mean, [lindex [clock_arrivals $clock_name 2] 0])}]
  }
  puts [format "core root delay: %d buffers, core mean %.1f latest %.1f ps, later divided mean %.1f ps" \
    [llength $delay_cells] $core_mean $core_latest $divided_mean]
  if {$step == 0} {
    set step_delay 15.0
  } else {
    set step_delay [expr {max(5.0, $core_mean - $last_mean)}]
  }
  set last_mean $core_mean
  if {$divided_mean - $core_mean <= $landing_aim_ps
      || $core_latest + $step_delay > $core_insertion_limit_ps - $insertion_margin_ps
      || $step == $root_delay_steps} {
    break
  }
  set cell [insert_buffer -buffer_cell $core_delay_buffer -load_pins $tree_inputs \
    -buffer_name clock_core_delay -net_name clock_core_delay]
  lappend delay_cells $cell
  set_dont_touch [get_cells $cell]
}
detailed_placement

# Crossing registers
# Core registers that exchange data with divided-clock registers are clocked
# later, a buffer stage at a time on their leaf nets (never on the root net of
# the dividers and their synchronizer), while the core sinks stay within the
# insertion limit. Their divided partners then land closer and the crossings
# need fewer hold buffers.
set crossing {}
foreach clock_name {clk_half clk_port} {
  foreach {from to} [list $clock_name clk_core clk_core $clock_name] {
    foreach end [find_timing_paths -path_delay max -from [all_registers -clock $from] \
                   -to [all_registers -clock $to] -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $end [expr {$to eq "clk_core" ? "endpoint" : "startpoint"}]]
      dict set crossing [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set crossing_by_net [dict create]
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $crossing [get_full_name $cell]] && ![[[$block findInst [get_full_name $cell]] getMaster] isBlock]
      && $net_name ne [$core_root_net getName]} {
    dict lappend crossing_by_net $net_name $pin
  }
}
set crossing_pins [concat {*}[dict values $crossing_by_net]]
puts "crossing registers: [llength $crossing_pins] on [dict size $crossing_by_net] leaf nets"

# Each leaf net of crossing registers gets stages of its own, until its latest
# crossing register reaches the insertion limit or the net lands within
# landing_aim_ps of the clk_port mean. A stage that passes the limit is taken
# out again, and that net is done. Leaves that start early so climb furthest.
set crossing_limit [expr {$core_insertion_limit_ps - $insertion_margin_ps}]
set skew_cells {}
set last_cell [dict create]
set last_latest [dict create]
set settled [dict create]
for {set step 0} {$step <= $core_delay_steps} {incr step} {
  estimate_parasitics -placement
  set divided_mean [lindex [clock_arrivals clk_port 2] 0]
  set added 0
  set taken_out 0
  set latest_all 0
  set mean_sum 0.0
  dict for {net pins} $crossing_by_net {
    lassign [clock_arrivals clk_core 1 $pins] mean latest
    if {[dict exists $last_cell $net]} {
      set cell [dict get $last_cell $net]
      dict unset last_cell $net
      if {$latest > $crossing_limit} {
        remove_buffers $cell
        dict set settled $net 1
        incr taken_out
        continue
      }
      set_dont_touch [get_cells $cell]
      lappend skew_cells $cell
      set step_delay [expr {max(5.0, $latest - [dict get $last_latest $net])}]
    } else {
      set step_delay 15.0
    }
    dict set last_latest $net $latest
    set latest_all [expr {max($latest_all, $latest)}]
    set mean_sum [expr {$mean_sum + $mean}]
    if {[dict exists $settled $net] || $step == $core_delay_steps
        || $divided_mean - $mean <= $landing_aim_ps || $latest + $step_delay > $crossing_limit} {
      dict set settled $net 1
      continue
    }
    set cell [insert_buffer -buffer_cell $crossing_delay_buffer -load_pins $pins \
      -buffer_name clock_crossing -net_name clock_crossing]
    if {$cell eq ""} {
      error "crossing delay: no buffer inserted on $net"
    }
    dict set last_cell $net $cell
    incr added
  }
  puts [format "crossing delay: step %d, %d stages added, %d taken out, leaf mean %.1f, latest %.1f ps, clk_port mean %.1f ps" \
    $step $added $taken_out [expr {$mean_sum / [dict size $crossing_by_net]}] $latest_all $divided_mean]
  if {$added == 0} {
    break
  }
}
puts "crossing delay: [llength $skew_cells] stage buffers on [dict size $crossing_by_net] leaf nets"
detailed_placement

# clk_port_out pin delay
# The MAC buses are timed from the clk_port_out pin, while the registers that
# take and give their data sit at the leaves of the clk_port tree. A pin that
# leads the leaves by the whole tree makes every MAC input a hold miss, so
# buffers at the pin hold it back to pin_landing_aim_ps before the mean
# clk_port sink, within the divided insertion limit less its margin. The first
# ECO round sets the pin again on the extracted wires (flow/eco_clock.tcl).
lassign [lindex [lsearch -index 0 -inline $pin_locations clk_port_out] 1] pin_x pin_y
clk_port_out_delay $pin_x $pin_y 2 {} {estimate_parasitics -placement} {}
detailed_placement

# Trunk rule
create_ndr -name $trunk_ndr -width "$trunk_ndr_layers *2" -spacing "$trunk_ndr_layers *2"
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_ndr -net [get_full_name $net]
}
assign_ndr -ndr $trunk_ndr -net [$core_root_net getName]

# Constraints behind the tree
# Port budgets now follow the tree's mean arrival. Both modes are read afresh,
# which replaces the first reading and its case values, so that the repair
# below also pads the shift paths.
read_modes ss
estimate_parasitics -placement

# Shift clocks of the divided domains
# In shift the divided muxes pass scan_clk straight on, without the core mux,
# divider and inverter that lead them in functional mode, so their trees would
# run ahead of the core tree and every crossing would need hold buffers in both
# modes. Buffers on their scan_clk inputs make up that delay, a step at a time,
# until the clk_port sinks land against the core sinks in shift as they do in
# functional mode.
set core_pins [all_registers -clock clk_core -rise_clock clk_core -clock_pins]
set port_pins [all_registers -clock clk_port -rise_clock clk_port -clock_pins]
proc sink_offset {scene core_clock port_clock} {
  set port_mean [lindex [clock_arrivals $port_clock 4 $::port_pins $scene] 0]
  set core_mean [lindex [clock_arrivals $core_clock 8 $::core_pins $scene] 0]
  return [expr {$port_mean - $core_mean}]
}
set scan_mux_net [get_full_name [output_net $scan_middle]]
set divided_scan_pins {}
foreach pin [get_pins -of_objects [get_nets $scan_mux_net] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] in [list $half_mux $port_mux]} {
    lappend divided_scan_pins $pin
  }
}
set divided_scan_cells [lsort -unique [lmap pin $divided_scan_pins {get_full_name [get_cells -of_objects $pin]}]]
if {[llength $divided_scan_cells] != 2} {
  error "expected scan_clk inputs on two divided muxes, found them on $divided_scan_cells"
}
unset_dont_touch [get_nets $scan_mux_net]
set func_offset [sink_offset ss_func clk_core clk_port]
set shift_cells {}
for {set step 0} {$step <= $shift_delay_steps} {incr step} {
  estimate_parasitics -placement
  set shift_offset [sink_offset ss_shift scan_clk scan_clk]
  puts [format "shift clock delay: %d buffers, clk_port sinks %+.1f ps from the core sinks in shift, %+.1f ps in functional mode" \
    [llength $shift_cells] $shift_offset $func_offset]
  if {$step == 0} {
    set step_delay 15.0
  } else {
    set step_delay [expr {max(5.0, $shift_offset - $last_offset)}]
  }
  set last_offset $shift_offset
  if {$shift_offset + $step_delay / 2 > $func_offset || $step == $shift_delay_steps} {
    break
  }
  set cell [insert_buffer -buffer_cell $shift_delay_buffer -load_pins $divided_scan_pins \
    -buffer_name scan_clock_divided -net_name scan_clock_divided]
  if {$cell eq ""} {
    error "shift clock delay: no buffer inserted"
  }
  lappend shift_cells $cell
}
set_dont_touch [get_nets $scan_mux_net]
if {[llength $shift_cells] > 0} {
  set_dont_touch [get_cells $shift_cells]
}
detailed_placement
estimate_parasitics -placement

source flow/scan_reorder.tcl

file delete $reports_dir/cts_tree.rpt
tee -quiet -append -file $reports_dir/cts_tree.rpt {report_clock_latency}
tee -quiet -append -file $reports_dir/cts_tree.rpt {report_clock_skew}

# Timing repair
repair_timing -setup -setup_margin $setup_margin_ps
repair_hold $hold_margin_ps
set bare [buffer_bare_ports]
if {[llength $bare] > 0} {
  puts "port buffers: inserted again at [join $bare {, }]"
}

# The setup repair takes port buffers out and buffers the pin nets anew, with
# the new buffer up to 46 um from the pin (256 pins in run20). Legalization
# then moves cells by up to 3 um.
buffer_far_ports [expr {$port_buffer_reach_um - 3.0}]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Clock tree report
file delete $reports_dir/cts.rpt
tee -append -file $reports_dir/cts.rpt {report_worst_slack -max -digits 1}
tee -append -file $reports_dir/cts.rpt {report_worst_slack -min -digits 1}
tee -append -file $reports_dir/cts.rpt {report_tns -max -digits 1}
tee -quiet -append -file $reports_dir/cts.rpt {report_clock_skew}

write_db  $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
