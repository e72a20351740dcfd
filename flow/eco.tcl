# Timing ECO round on the routed ilkn_bridge

source flow/config.tcl
source flow/config_backend.tcl

# Corners timed together, so that hold padding at FF keeps setup at SS
set corners  [env_or ECO_CORNER "ss ff"]
set corner   [lindex $corners 0]
set eco_from [env_or ECO_FROM $results_dir/5_route.odb]
set eco_spef [env_or ECO_SPEF $results_dir/5_route.spef]
set eco_to   [env_or ECO_TO $results_dir/5_eco]

set libs {}
foreach name $corners {
  lappend libs {*}[dict get $corner_libs $name]
}
read_views $libs
read_db $eco_from

set block [ord::get_db_block]

# Both modes at each corner, as the route stage times them
# A hold round at FF also times the functional mode without the input driver,
# as the hand-off models are written, since the driver's delay on a long pin
# net had carried MAC inputs past the hold aim that the models then missed.
set steps [env_or ECO_STEPS "design setup hold"]
backend_timing $corners [expr {$corners eq "ff" && "hold" in $steps}]

# Pins over the slew limit at the round's corners, in both modes
proc slew_misses {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# Parasitics of the routed design, from sign-off's extraction where given
read_spef $eco_spef
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set slew_before  [slew_misses]

# Cells as they stand
remove_fillers
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Repairs of the round: design (slew and load), setup, hold
# Every hold cell is left alone by the other repairs, the port buffers that hold
# repair resized to one among them: a slew repair at SS otherwise swapped them
# for fast buffers and undid the hold padding of the FF round on the MAC
# inputs. A slew miss behind one is buffered.
proc protect_hold_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    set_dont_touch [get_cells $names]
  }
}

# Setup repair is kept from changing the clock tree, which its steps for near
# misses may do, so that the hold padding of the FF round stands.
set setup_options -skip_last_gasp

# Port buffers
# Hold repair sized port buffers down to hold cells (884 of them by the fifth
# round), and a weak cell at a pin then drives the wire into the block: the slew
# repair at SS buffered those wires and took back the MAC inputs' hold padding.
# Port buffers return to the port buffer cell and stay out of hold repair. The
# clock pins keep the buffers of the clock tree stage. After each repair a port
# that meets logic gets a buffer at its pin again (buffer_bare_ports).
proc restore_port_buffers {} {
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set restored 0
  foreach name [port_buffers] {
    set inst [$::block findInst $name]
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr restored
    }
  }
  puts "eco: $restored port buffers back to $::port_buffer_cell"
}

proc eco_repairs {steps} {
  protect_hold_cells
  if {"clock" in $steps} {
    mend_clock_slew
  }
  if {"design" in $steps} {
    repair_design -slew_margin $::eco_slew_margin_pct -cap_margin $::eco_slew_margin_pct
  }
  if {"setup" in $steps} {
    repair_timing -setup -setup_margin $::setup_margin_ps {*}$::setup_options
  }
  if {"hold" in $steps} {
    # Without -hold_missed_only every call also pads endpoints that meet the
    # margin: a second pass that started at +8.9 ps added 4,275 hold cells.
    # The aim is hold_aim_extra_ps past the margin, since the rounds' extraction
    # read hold 2.1 to 4.4 ps lower than the repair's own estimate.
    set ports [get_cells [port_buffers]]
    set_dont_touch $ports
    # A round without slew repair, the last one, keeps every free buffer as it
    # is, so that hold repair pads by inserting cells. No round at SS follows it:
    # in run16 it sized slew buffers on port 1's receive paths down to hold
    # cells, which took nine pins up to 11% past the slew limit at SS.
    set buffers {}
    if {"design" ni $::steps} {
      foreach inst [$::block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend buffers [$inst getName]
        }
      }
    }
    if {[llength $buffers] > 0} {
      set_dont_touch [get_cells $buffers]
    }
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin [expr {$::hold_margin_ps + $::hold_aim_extra_ps}] -hold_missed_only
    set_dont_use [get_lib_cells $::hold_cells]
    unset_dont_touch $ports
    if {[llength $buffers] > 0} {
      unset_dont_touch [get_cells $buffers]
    }
    pad_port_hold
    protect_hold_cells
  }
  set bare [buffer_bare_ports]
  if {[llength $bare] > 0} {
    puts "eco: port buffers inserted again at [join $bare {, }]"
  }
}

# Clock pins over the clock tree's slew limit, by the driver of their net
# The clock round's trims size a stage's driver before the stage's net has the
# wires that it will get: in run16 a trim left one stage net, which had taken
# the sinks of stages taken out, at up to 76.5 ps at TT against sign-off's
# 60 ps. On the round's own extraction such a driver is sized again among the
# trim cells that keep every pin of its net within the limit, to the one that
# leaves the trims' targets the most room, or the slowest of them after the
# clock round. Where none does, half of the net's sinks move to a twin of the
# driver, and the next pass sizes both on their own wires: the largest buffer
# alone had left that net at 60.5 ps at TT.
proc clock_slew_drivers {} {
  set drivers [dict create]
  foreach name $::clock_split_pending {
    dict set drivers $name 1
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_max_slew_ps} {
      continue
    }
    set driver [net_driver [get_full_name [get_nets -of_objects $pin]]]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

proc net_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The sinks beyond the median along the longer side of the net's extent, away
# from the driver, go to a twin of the driver placed at their centre
proc split_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set driver_at [lindex [$inst getLocation] [expr {$axis - 1}]]
  if {$driver_at <= [lindex $sinks $half $axis]} {
    set moved [lrange $sinks $half end]
  } else {
    set moved [lrange $sinks 0 [expr {$half - 1}]]
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $::block [$inst getMaster] ${name}_twin]
  set twin_net [odb::dbNet_create $::block [$net getName]_twin]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $twin_net
    incr x $sink_x
    incr y $sink_y
  }
  set centre_x [expr {$x / [llength $moved]}]
  set centre_y [expr {$y / [llength $moved]}]
  $twin setLocation $centre_x $centre_y
  $twin setPlacementStatus PLACED

  # A stage ahead of the pair gives back the delay of the slow edge
  $inst setDoNotTouch 0
  set driver_pins [get_pins [list $name/[[$input getMTerm] getName] ${name}_twin/[[$input getMTerm] getName]]]
  lassign [$inst getLocation] driver_x driver_y
  set stage [insert_buffer -buffer_cell $::clock_eco_buffer -load_pins $driver_pins \
    -location [list [expr {($driver_x + $centre_x) / 2.0 / $::dbu}] [expr {($driver_y + $centre_y) / 2.0 / $::dbu}]] \
    -buffer_name clock_landing -net_name clock_landing]
  set stage [get_full_name [get_cells $stage]]
  set_dont_touch [get_cells $stage]
  $inst setDoNotTouch 1
  $twin setDoNotTouch 1
  lappend ::clock_split_nets [$net getName] [$twin_net getName]
  foreach iterm [[$::block findInst $stage] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::clock_split_nets [[$iterm getNet] getName]
    }
  }
  lappend ::clock_split_cells $name ${name}_twin $stage
  dict set ::clock_split_stage $stage [list $name ${name}_twin]
  return [list [llength $moved] $stage]
}

# Room that the trims' targets leave on each net, the least of them, or ""
# where the clock round has no targets (after its own round)
proc nets_room {net_names} {
  if {![info exists ::partner_of]} {
    return ""
  }
  set least ""
  foreach net_name $net_names {
    set pins [trim_pins $net_name]
    if {[lindex $pins 0] eq ""} {
      continue
    }
    set room [lindex [trim_room $pins] 0]
    if {$least eq "" || $room < $least} {
      set least $room
    }
  }
  return $least
}

proc output_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}

# Size a clock buffer among the trim cells that keep its own net within the
# slew limit: the one with the most room on the given nets, else the slowest
# of them. Returns {kept master, room, least slew as {master slew}}; the kept
# master is "" where none keeps the limit, and the cell is then left as it was,
# or with the fallback "least", as the cell of least slew.
proc size_clock_buffer {cell net_names {fallback original}} {
  set inst [$::block findInst [get_full_name $cell]]
  set original [[$inst getMaster] getName]
  set kept ""
  set kept_room ""
  set least ""
  $inst setDoNotTouch 0
  foreach master $::clock_trim_cells {
    replace_cell $cell $master
    set slew [net_slew $cell]
    if {$least eq "" || $slew < [lindex $least 1]} {
      set least [list $master $slew]
    }
    if {$slew > $::clock_max_slew_ps} {
      continue
    }
    set room [nets_room $net_names]
    if {$kept eq "" || $room eq "" || $room > $kept_room} {
      set kept $master
      set kept_room $room
    }
  }
  if {$kept ne ""} {
    replace_cell $cell $kept
  } elseif {$fallback eq "least"} {
    replace_cell $cell [lindex $least 0]
  } else {
    replace_cell $cell $original
  }
  $inst setDoNotTouch 1
  return [list $kept $kept_room $least]
}

proc mend_clock_slew {} {
  set drivers [clock_slew_drivers]
  set ::clock_split_pending {}

  # Stages ahead of split pairs first, on the room of both nets of the pair
  foreach name $drivers {
    if {![dict exists $::clock_split_stage $name]} {
      continue
    }
    set cell [get_cells $name]
    set nets [lmap driver [dict get $::clock_split_stage $name] { output_net [get_cells $driver] }]
    lassign [size_clock_buffer $cell $nets] kept room
    puts [format "eco: clock stage %s ahead of a split net, %s%s" $name [get_property $cell ref_name] \
      [expr {$room eq "" ? "" : [format ", room %.1f ps" $room]}]]
  }

  foreach name $drivers {
    if {[dict exists $::clock_split_stage $name]} {
      continue
    }
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    if {![string match BUF* $original]} {
      puts "eco: clock slew over the limit behind $name, which is no buffer"
      continue
    }
    set fallback [expr {$name in $::clock_split_cells ? "least" : "original"}]
    lassign [size_clock_buffer $cell [list [output_net $cell]] $fallback] kept room least
    if {$kept eq "" && $name ni $::clock_split_cells} {
      lassign [split_clock_net [$::block findInst $name]] moved stage
      lappend ::clock_split_pending $stage $name ${name}_twin
      puts [format "eco: clock slew behind %s, %.1f ps at best, %d of its sinks moved to a twin %s behind %s" \
        $name [lindex $least 1] $moved $original $stage]
      continue
    }
    puts [format "eco: clock slew behind %s, %s to %s, %.1f ps%s" $name $original [get_property $cell ref_name] \
      [net_slew $cell] [expr {$room eq "" ? "" : [format ", room %.1f ps" $room]}]]
  }
}

# Extra hold padding on ports whose budgets the flow reads more kindly than
# sign-off, a hold cell at a time on each endpoint still under the mark
proc pad_port_hold {} {
  foreach {pattern extra} $::port_hold_extra {
    set mark [expr {$::hold_margin_ps + $extra}]
    set inputs [get_ports $pattern -filter "direction == input"]
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set pins {}
      foreach end [find_timing_paths -path_delay min -from $inputs -slack_max $mark \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $end endpoint]]
      }
      if {[llength $pins] == 0} {
        break
      }
      unset_dont_use [get_lib_cells [lindex $::hold_cells 0]]
      foreach pin [lsort -unique $pins] {
        insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins [get_pins $pin] \
          -buffer_name hold_port -net_name hold_port
        incr added
      }
      set_dont_use [get_lib_cells [lindex $::hold_cells 0]]
    }
    puts "eco: $added hold cells on $pattern to reach $mark ps"
  }
}

# Cells that the repair leaves alone are locked through legalization, so only
# new and resized cells move. Every net on a new, resized or moved cell is
# routed again.
proc legalize_and_unwire {before {extra_nets {}}} {
  set unchanged {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Repair
set before [cell_snapshot]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set eco_clock_nets {}
set clock_split_nets {}
set clock_split_cells {}
set clock_split_pending {}
set clock_split_stage [dict create]
if {[env_or ECO_CLOCK 0]} {
  source flow/eco_clock.tcl
}
restore_port_buffers
eco_repairs $steps
set touched [legalize_and_unwire $before $eco_clock_nets]
global_route -end_incremental

# Second pass on the round's own wires
# The repairs above timed their new nets without wires, so a slew or setup miss
# on them showed only in the next round's extraction. Here the touched nets take
# their parasitics from their global routes, every other net keeps the
# extraction, and the repairs run once more before detailed routing. Hold is
# padded again too: without it the FF round ended at -1.3 ps, 7 ps under the
# margin that its first pass had met.
set names_file $eco_to.touched
set names [open $names_file w]
puts $names [join [dict keys $touched] \n]
close $names
estimate_parasitics -global_routing
exec python3 flow/spef_without.py $eco_spef $names_file $eco_to.kept.spef
read_spef $eco_to.kept.spef
file delete $eco_to.kept.spef $names_file
puts [format "eco: second pass from setup %.1f ps, hold %.1f ps, %d slew misses" \
  [sta::worst_slack -max] [sta::worst_slack -min] [slew_misses]]
set before [cell_snapshot]
global_route -start_incremental
eco_repairs $steps
set touched [dict merge $touched [legalize_and_unwire $before]]
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

# Detailed route of the touched nets, and extraction
proc route_and_extract {} {
  repair_antennas {*}$::antenna_diode
  detailed_route -output_drc $::reports_dir/eco_drc.rpt -verbose 1
  set violations 0
  if {[file exists $::reports_dir/eco_drc.rpt]} {
    set drc [open $::reports_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::eco_to.spef
  read_spef $::eco_to.spef
  return $violations
}
set violations [route_and_extract]

# Passes on the round's own extraction
# A net that the second pass repaired can still come out over the slew limit
# once it is routed, where its detailed route is longer than its global route:
# in a trial of this flow, two pins beside the clk_port_out pin ended the last
# round 1 and 10 ps over the limit, against a 10% margin on the estimate. Hold
# reads lower on the routed wires than on the global routes too: run13's FF
# round ended at +7.2 ps against the 10 ps it aimed at, and a further round at
# FF padded the rest. A round mends the slew misses and the hold endpoints
# under its aim that its own extraction shows, and at SS the clock pins over
# their aim, and routes again, up to eco_passes times.
set passes 0
set pass_log {}
while {$passes < $eco_passes} {
  set misses [slew_misses]
  set hold [sta::worst_slack -min]
  set repairs {}
  if {"design" in $steps && $misses > 0} {
    lappend repairs design
  }
  if {"hold" in $steps && $hold < $hold_margin_ps + $hold_aim_extra_ps} {
    lappend repairs hold
  }
  if {$corner eq "ss" && [llength [clock_slew_drivers]] > 0} {
    lappend repairs clock
  }
  if {[llength $repairs] == 0} {
    break
  }
  incr passes
  puts [format "eco: pass %d for %s, from %d pins over the slew limit and hold %.1f ps" \
    $passes [join $repairs {, }] $misses $hold]
  lappend pass_log [join $repairs {, }]
  set before [cell_snapshot]
  global_route -start_incremental
  eco_repairs $repairs
  set touched [dict merge $touched [legalize_and_unwire $before $clock_split_nets]]
  global_route -end_incremental
  set violations [expr {$violations + [route_and_extract]}]
}

write_db  $eco_to.odb
write_def $eco_to.def

# Slack after the round
set report [open $reports_dir/eco_[file tail $eco_to].rpt w]
puts $report "ECO at corners $corners from $eco_from with $eco_spef, repairs: $steps"
puts $report [format "nets routed again       %d" [dict size $touched]]
puts $report [format "router violations       %d" $violations]
puts $report [format "passes after routing    %d%s" $passes [expr {$passes > 0 ? " ([join $pass_log {; }])" : ""}]]
if {[info exists landing_cells]} {
  puts $report [format "clock edits             %d delay stages taken out, %d landing stages added, worst landing before %+.1f ps" \
    [llength $late_stages] [llength $landing_cells] $worst_landing]
  puts $report [format "clock trims             %d drivers resized, %d stages taken out, %d leaf nets outside their window" \
    [llength $trimmed_cells] [llength $trim_removed] [llength $trim_misses]]
}
if {[dict size $clock_split_stage] > 0} {
  puts $report [format "clock nets split        %d, for slew" [dict size $clock_split_stage]]
}
puts $report [format "worst setup slack       %.1f ps before, %.1f ps after" $setup_before [sta::worst_slack -max]]
puts $report [format "worst hold slack        %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min]]
puts $report [format "pins over the slew limit %d before, %d after" $slew_before [slew_misses]]
close $report
