# Clock edits of an ECO round, sourced by flow/eco.tcl ahead of the repair

set scene ${corner}_func
set eco_clock_nets {}

# Targets of the stages and of the leaf trims
set core_limit      [expr {$core_insertion_limit_ps - $clock_eco_margin_ps}]
set landing_target  [expr {$landing_limit_ps - $clock_eco_margin_ps}]
set trim_core_limit [expr {$core_insertion_limit_ps - $clock_trim_margin_ps}]
set trim_landing    [expr {$landing_limit_ps - $clock_trim_margin_ps}]

proc clock_pin_net {pin} {
  return [get_full_name [get_nets -of_objects $pin]]
}

# Crossing and landing stages, which the clock tree stage and these edits add
proc is_delay_stage {name} {
  return [regexp {^clock_(crossing|landing)[0-9]+$} $name]
}

proc keep_nets_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::eco_clock_nets [[$iterm getNet] getName]
    }
  }
}

proc keep_nets_of_cell {name} {
  keep_nets_of [$::block findInst $name]
}

# Core sinks past the limit
# Each loses the last delay stage on its clock pin, the clock tree's crossing
# stage or a landing stage of an earlier round.
set late_stages {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  set time [sink_arrival $pin clk_core $scene]
  if {$time eq "" || $time <= $core_limit} {
    continue
  }
  set driver [net_driver [clock_pin_net $pin]]
  if {$driver eq ""} {
    continue
  }
  set name [get_full_name $driver]
  if {[is_delay_stage $name] && $name ni $late_stages} {
    lappend late_stages $name
  }
}
foreach name $late_stages {
  set inst [$block findInst $name]
  keep_nets_of $inst
  $inst setDoNotTouch 0
  remove_buffers $name
}
puts "clock edits: [llength $late_stages] delay stages taken out over $core_limit ps"

# Crossing pairs
# For each core sink, the latest divided-clock sink that it exchanges data
# with, over the same pairs as the clock report. Dividers and their
# synchronizer are the divided clocks' sources, not sinks.
set sources [concat [divider_cells] [divider_sync_cells]]
set partner_of [dict create]
set pairs 0
set divided_times [dict create]
foreach clock_name {clk_half clk_port} {
  foreach pair [crossing_pairs $clock_name] {
    lassign $pair from start_pin end_pin
    if {$from eq "clk_core"} {
      set core_pin $start_pin
      set divided_pin $end_pin
    } else {
      set core_pin $end_pin
      set divided_pin $start_pin
    }
    if {[get_full_name [get_cells -of_objects $core_pin]] in $sources} {
      continue
    }
    set divided_name [get_full_name $divided_pin]
    if {![dict exists $divided_times $divided_name]} {
      dict set divided_times $divided_name [sink_arrival $divided_pin $clock_name $scene]
    }
    set divided_time [dict get $divided_times $divided_name]
    if {$divided_time eq ""} {
      continue
    }
    incr pairs
    if {![dict exists $partner_of $core_pin] || $divided_time > [dict get $partner_of $core_pin]} {
      dict set partner_of $core_pin $divided_time
    }
  }
}
if {$pairs == 0} {
  error "clock edits: no crossing paths between clk_core and the divided clocks"
}

# Core sinks that land early, grouped by leaf net
# The early sinks of a leaf net share their stages, while the later sinks on
# that net stay where they are. Pins are kept as the timer's objects, whose
# names may hold brackets.
set groups [dict create]
set worst_landing 0
dict for {core_pin divided_time} $partner_of {
  set core_time [sink_arrival $core_pin clk_core $scene]
  if {$core_time eq ""} {
    continue
  }
  set landing [expr {$divided_time - $core_time}]
  set worst_landing [expr {max($worst_landing, $landing)}]
  if {$landing > $landing_target} {
    dict lappend groups [clock_pin_net $core_pin] $core_pin
  }
}
puts [format "clock edits: %d crossing pairs, %d core sinks, worst landing %+.1f ps, %d sinks on %d leaf nets over %.1f ps" \
  $pairs [dict size $partner_of] $worst_landing \
  [llength [concat {*}[dict values $groups]]] [dict size $groups] $landing_target]

# Landing stages, one round of stages at a time
# A group takes another stage while its earliest sink still lands late and its
# latest sink has room for one more stage under the core limit; the stage's
# delay is taken as that of the group's last stage, or clock_eco_stage_ps.
# Stages go at the mean of the clock pins, not of the cells: an SRAM's centre
# lies far inside the macro, and a stage legalized from there added 113 ps of
# wire to its clock pin.
set landing_cells {}
set last_delay [dict create]
for {set step 0} {$step < $clock_eco_max_stages} {incr step} {
  set added 0
  dict for {net_name core_pins} $groups {
    set shortfall 0
    set latest 0
    foreach core_pin $core_pins {
      set core_time [sink_arrival $core_pin clk_core $scene]
      set shortfall [expr {max($shortfall, [dict get $partner_of $core_pin] - $core_time - $landing_target)}]
      set latest [expr {max($latest, $core_time)}]
    }
    if {[dict exists $last_delay $net_name]} {
      set stage_delay [expr {max(5.0, $latest - [dict get $last_delay $net_name])}]
    } else {
      set stage_delay $clock_eco_stage_ps
    }
    if {$shortfall <= 0 || $latest + $stage_delay > $core_limit} {
      continue
    }
    dict set last_delay $net_name $latest
    set x 0.0
    set y 0.0
    foreach core_pin $core_pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $core_pin]]]
      set box [[$inst findITerm [get_property $core_pin lib_pin_name]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [llength $core_pins]
    set cell [insert_buffer -buffer_cell $clock_eco_buffer -load_pins $core_pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name clock_landing -net_name clock_landing]
    if {$cell eq ""} {
      error "clock edits: no landing stage inserted on $net_name"
    }
    set_dont_touch [get_cells $cell]
    lappend landing_cells $cell
    keep_nets_of [$block findInst [get_full_name [get_cells $cell]]]
    # The group now hangs on the stage's output net
    set new_net [clock_pin_net [lindex $core_pins 0]]
    dict unset groups $net_name
    dict set groups $new_net $core_pins
    dict set last_delay $new_net [dict get $last_delay $net_name]
    incr added
  }
  puts "clock edits: step $step, $added landing stages added"
  if {$added == 0} {
    break
  }
}
puts "clock edits: [llength $landing_cells] landing stages"

# Leaf trims
# A whole stage moves a leaf net by 15 to 20 ps, while the window between the
# trims' landing and core insertion targets is 3 to 20 ps wide on the leaf nets
# of crossing registers (run13's layout).
# Each net that carries crossing core sinks and lies outside its window has its
# driver resized among clock_trim_cells, whose delay on a leaf net lies 1 to 14
# ps above that of the stage cell; a net that stays late with the fastest of
# them loses its last stage first, and the stage before it is resized. A
# candidate is timed on two sinks of the net, the latest and the one that lands
# worst on its partner, since a new driver moves the whole net alike, and must
# keep the net's slew within the clock tree's limit. A net is judged on its own
# sinks only: where it also feeds further stages, those move with it, and the
# nets are taken in the order of their names, so that the tree's leaf nets and
# the earlier stages come before the stages below them.

# The net's latest core sink and its crossing sink that lands worst
proc trim_pins {net_name} {
  set latest_pin ""
  set latest 0
  set landing_pin ""
  set landing ""
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set time [sink_arrival $pin clk_core $::scene]
    if {$time eq ""} {
      continue
    }
    if {$latest_pin eq "" || $time > $latest} {
      set latest_pin $pin
      set latest $time
    }
    if {[dict exists $::partner_of $pin]} {
      set offset [expr {[dict get $::partner_of $pin] - $time}]
      if {$landing eq "" || $offset > $landing} {
        set landing_pin $pin
        set landing $offset
      }
    }
  }
  return [list $latest_pin $landing_pin]
}

# Room under the core target and under the landing target, negative outside,
# as {room core_room landing_room}. A net without a crossing sink is held to the
# core target alone, and its landing room is empty.
proc trim_room {pins} {
  lassign $pins latest_pin landing_pin
  set core_room [expr {$::trim_core_limit - [sink_arrival $latest_pin clk_core $::scene]}]
  if {$landing_pin eq ""} {
    return [list $core_room $core_room ""]
  }
  set landing_room [expr {$::trim_landing - [dict get $::partner_of $landing_pin] \
                          + [sink_arrival $landing_pin clk_core $::scene]}]
  return [list [expr {min($core_room, $landing_room)}] $core_room $landing_room]
}

proc driver_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [get_property $output slew_max]
}

# Resize a driver to the candidate with the most room, starting from the room
# that the present driver gives; returns the room of the one kept
proc trim_driver {cell pins room} {
  set inst [$::block findInst [get_full_name $cell]]
  set original [[$inst getMaster] getName]
  set best_master $original
  set best $room
  $inst setDoNotTouch 0
  foreach master $::clock_trim_cells {
    if {$master eq $original} {
      continue
    }
    replace_cell $cell $master
    if {[driver_slew $cell] > $::clock_max_slew_ps} {
      continue
    }
    set room [trim_room $pins]
    if {[lindex $room 0] > [lindex $best 0]} {
      set best $room
      set best_master $master
    }
  }
  replace_cell $cell $best_master
  $inst setDoNotTouch 1
  if {$best_master ne $original} {
    keep_nets_of $inst
    lappend ::trimmed_cells [list [get_full_name $cell] $original $best_master]
  }
  return $best
}

# The nets that carry crossing sinks, and every net that a stage drives: the
# clock tree stage put registers on the stages by their crossing paths, and a
# register whose worst path is not its crossing one has no partner here, but
# its stage still moves it (in run14, one counter bit on a stage net was the
# latest core sink, 1 ps past the limit less 10 ps).
set trim_nets [dict create]
dict for {core_pin divided_time} $partner_of {
  dict set trim_nets [clock_pin_net $core_pin] 1
}
foreach inst [$block getInsts] {
  if {[is_delay_stage [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set trim_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set trimmed_cells {}
set trim_removed {}
set trim_misses {}
foreach net_name [lsort [dict keys $trim_nets]] {
  # A stage taken out above may have taken its net with it
  if {[get_nets -quiet $net_name] eq ""} {
    continue
  }
  set pins [trim_pins $net_name]
  if {[lindex $pins 0] eq ""} {
    continue
  }
  set room [trim_room $pins]
  if {[lindex $room 0] >= 0} {
    continue
  }
  set cell [net_driver $net_name]
  if {$cell eq "" || ![string match BUF* [get_property $cell ref_name]]} {
    lappend trim_misses $net_name
    continue
  }
  set room [trim_driver $cell $pins $room]
  set name [get_full_name $cell]
  if {[lindex $room 0] < 0 && [lindex $room 1] < 0 && [is_delay_stage $name]} {
    set core_pin [lindex $pins [expr {[lindex $pins 1] eq "" ? 0 : 1}]]
    keep_nets_of [$block findInst $name]
    [$block findInst $name] setDoNotTouch 0
    remove_buffers $name
    lappend trim_removed $name
    set net_name [clock_pin_net $core_pin]
    set pins [trim_pins $net_name]
    set room [trim_room $pins]
    set cell [net_driver $net_name]
    set name none
    if {$cell ne ""} {
      set name [get_full_name $cell]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set room [trim_driver $cell $pins $room]
      }
    }
  }
  if {[lindex $room 0] < 0} {
    lappend trim_misses $net_name
  }
  lassign $room room_left core_room landing_room
  set landing_text none
  if {$landing_room ne ""} {
    set landing_text [format %.1f $landing_room]
  }
  puts [format "clock trims: %s by %s, room %.1f ps (core target %.1f, landing %s)" \
    $net_name $name $room_left $core_room $landing_text]
}
puts [format "clock trims: %d drivers resized, %d stages taken out, %d leaf nets still outside their window%s" \
  [llength $trimmed_cells] [llength $trim_removed] [llength $trim_misses] \
  [expr {[llength $trim_misses] > 0 ? ": [join $trim_misses]" : ""}]]

# clk_port_out pin delay on the extracted wires
# The clock tree stage set the pin's delay on placement parasitics, which read
# the pin 23 ps and the mean clk_port sink 30 ps later than the extraction did
# (run11), so the pin can take more delay here: buffers go between the last
# pin delay buffer and the port, towards the clock tree stage's target, now
# reckoned on the extracted wires.
set pin_bterm [$block findBTerm clk_port_out]
set pin_box [$pin_bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 2.0}]
set pin_cells [clk_port_out_delay $pin_x $pin_y 1 $scene {} {keep_nets_of_cell}]
puts "clock edits: [llength $pin_cells] clk_port_out delay buffers added"
