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
backend_timing $corners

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Cells that the repair leaves alone are locked through legalization, so only
# new and resized cells move.
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set eco_clock_nets {}
if {[env_or ECO_CLOCK 0]} {
  source flow/eco_clock.tcl
}

# Repairs of the round: design (slew and load), setup, hold
set steps [env_or ECO_STEPS "design setup hold"]
if {"design" in $steps} {
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $setup_margin_ps
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $hold_margin_ps
}

set unchanged {}
foreach inst [$block getInsts] {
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

# Wires of touched nets
# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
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
foreach name $eco_clock_nets {
  set net [$block findNet $name]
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
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

# Detailed route of the touched nets
repair_antennas {*}$antenna_diode
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $reports_dir/eco_drc.rpt]} {
  set drc [open $reports_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}

write_db  $eco_to.odb
write_def $eco_to.def

# Slack after the round
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_to.spef
read_spef $eco_to.spef
set report [open $reports_dir/eco_[file tail $eco_to].rpt w]
puts $report "ECO at corners $corners from $eco_from with $eco_spef, repairs: $steps"
puts $report [format "nets routed again       %d" [dict size $touched]]
puts $report [format "router violations       %d" $violations]
if {[info exists landing_cells]} {
  puts $report [format "clock edits             %d delay stages taken out, %d landing stages added, worst landing before %+.1f ps" \
    [llength $late_stages] [llength $landing_cells] $worst_landing]
}
puts $report [format "worst setup slack       %.1f ps before, %.1f ps after" $setup_before [sta::worst_slack -max]]
puts $report [format "worst hold slack        %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min]]
puts $report [format "pins over the slew limit %d before, %d after" $slew_before [slew_misses]]
close $report
