# Placement of ilkn_bridge

source flow/config.tcl

read_views $slow_libs
read_db $results_dir/2_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Constraints at the slow corner
# The SDC picks ideal clocks and the placement OCV through clock_tree_built.
set timed [file exists $sdc_file]
if {$timed} {
  set ::clock_tree_built 0
  read_sdc $sdc_file
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement, scan chains, then again with the chains
set placement_options [list -density $place_density]
if {$timed} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
source flow/scan_stitch.tcl
global_placement -incremental {*}$placement_options

# Port buffers
# Every signal port meets one buffer of its own, placed at the pin, so that the
# block's pins see a known cell. buffer_ports leaves out the clocks and the
# inputs held by case analysis; those get one from buffer_bare_ports. The west
# clock pin gets the trunk's first buffer at the clock tree stage, and the
# forwarded clock pins get their repeaters there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
buffer_bare_ports [concat $west_clock_pin $north_clock_pins clk_half_out]

# Repair and legalize
# The divider flops are clock sources, so repair must not clone or resize them.
set divider_flops [get_cells {u_clock_reset.half_q* u_clock_reset.port_q*}]
set_dont_touch $divider_flops
estimate_parasitics -placement
repair_design
unset_dont_touch $divider_flops
detailed_placement
check_placement

# Late cells around the legalized logic
# The buffers at far pins and the spare groups go into free sites with every
# other cell locked, so that the logic keeps its legal places: with them placed
# ahead of repair and legalization, the clock tree and its ECO edits came out
# differently and missed the core insertion and landing limits in trials.
set legal_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend legal_cells $inst
  }
}

# Buffers at far pins
# buffer_ports passes over a port whose only cell is already a buffer, and
# timing-driven placement puts repeaters on the long pin nets, up to 85 um from
# the pin (152 of MAC2's receive pins in run15).
buffer_far_ports

# Spare cell groups
source flow/spares.tcl

detailed_placement
foreach inst $legal_cells {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
estimate_parasitics -placement

# Routing estimate
tee -quiet -file $reports_dir/place_route.log -variable route_log {
  global_route -allow_congestion -verbose
}

# Timing at the slow corner, with the SDC's OCV derates
if {$timed} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Placement report
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $reports_dir/place.rpt w]
puts $report [format "cells              %d" $cell_count]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "macro area         %.1f um2" $macro_area]
puts $report [format "utilization        %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "spare cells        %d in %d groups" [llength [get_cells $spare_prefix*]] [llength $group_origins]]
if {$timed} {
  puts $report [format "worst slack        %.1f ps (slow corner, placement parasitics)" [sta::worst_slack -max]]
  puts $report [format "total neg. slack   %.1f ps" [sta::total_negative_slack -max]]
} else {
  puts $report "worst slack        not timed: no constraints at $sdc_file"
}
if {[regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%.*/\s*(\d+)\s*$} $route_log -> resource demand usage overflow]} {
  puts $report "route overflow     $overflow tracks after global routing, $usage % of M1-M7 resources used"
} else {
  puts $report "route overflow     not found in the global route log"
}
if {[regexp -line {Tightest area.*$} $route_log tightest]} {
  puts $report "route hot spot     $tightest"
}
close $report

write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def
