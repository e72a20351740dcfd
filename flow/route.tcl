# Routing of ilkn_bridge

source flow/config.tcl
source flow/config_backend.tcl

read_views $slow_libs
read_db $results_dir/4_cts.odb

# Both modes at the slow corner, wire values, layers and their adjustments.
# M1 to M7; the M7 bands are obstructions from the floorplan, so the router
# keeps out of them on its own.
backend_timing ss

# Global route
tee -quiet -file $reports_dir/global_route.log -variable route_log {
  global_route -congestion_report_file $reports_dir/congestion.rpt -verbose
}
repair_antennas {*}$antenna_diode
estimate_parasitics -global_routing

set route_report [open $reports_dir/global_route.rpt w]
puts $route_report $route_log
close $route_report
set overflow "not found"
if {[regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%.*/\s*(\d+)\s*$} $route_log -> overflow]} {
  puts "global route: overflow $overflow"
}
set hot_spot "not found"
regexp -line {Tightest area.*$} $route_log hot_spot
write_db $results_dir/5_1_grt.odb

# Detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports_dir/route_drc.rpt]} {
  set drc [open $reports_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}

write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def

# Parasitics and timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef

set report [open $reports_dir/route.rpt w]
puts $report "global route overflow   $overflow"
puts $report "global route hot spot   $hot_spot"
puts $report "router violations       $violations"
puts $report [format "worst setup slack       %.1f ps" [sta::worst_slack -max]]
puts $report [format "worst hold slack        %.1f ps" [sta::worst_slack -min]]
puts $report [format "total negative slack    %.1f ps" [sta::total_negative_slack -max]]
close $report
