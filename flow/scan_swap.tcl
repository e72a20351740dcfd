# Swap plain flops for scan flops
#
# ASAP7 has no scan flop with an asynchronous reset, so only DFFHQN flops are
# swapped; the asynchronous flops of the clock hub keep their cells. SE joins
# scan_en here, and SI stays open until the chains are stitched after the first
# global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

set swapped [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    continue
  }
  set inst_name [$inst getName]
  if {[scan_excluded_inst $inst_name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  dict incr swapped [$scan_master getName]
}

# Swap report
file mkdir $reports_dir
set report [open $reports_dir/scan_swap.rpt w]
puts $report "scan flops by cell"
dict for {name count} $swapped {
  puts $report [format "  %-24s %6d" $name $count]
}
puts $report "plain flops kept in excluded units: $kept"
close $report
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped, $kept kept"
