# Hand-off views of the final ilkn_bridge at one corner

source flow/config.tcl
source flow/config_backend.tcl

set corner      [env_or VIEWS_CORNER ss]
set views_dir   [env_or VIEWS_DIR $results_dir/views]
set final_db    [env_or VIEWS_FROM $results_dir/6_final.odb]
set write_once  [env_or VIEWS_ONCE 0]
set view_name   $views_dir/$top_module

# Typical corner
set typical_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz
                 OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
lappend typical_libs $platform_dir/lib/NLDM/$ingress_macro.lib $platform_dir/lib/NLDM/$egress_macro.lib
dict set corner_libs tt $typical_libs
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}

# Design, one corner
# With a second corner loaded, the timing model takes the slow corner's
# clock-to-output for every corner, so each corner has a session of its own.
read_views [dict get $corner_libs $corner]
read_db $final_db
set block [ord::get_db_block]

# Port net names
# The tree builder names some inner clock nets after a forwarded clock port,
# and the netlist writer then renames them, but SPEF and SDC keep the old name.
# Every net that carries a port's name is renamed here, and the port's own net
# takes the port's name, so that netlist and SPEF agree.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_inner$suffix] ne "NULL"} {
      incr suffix
    }
    $other rename ${name}_inner$suffix
  }
  $port_net rename $name
}

# Constraints without the input driver
# The timing model would count the driving cell into every arc from an input,
# while the top level drives these ports with cells of its own.
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# The platform's extraction rules hold one model, so the RC is the same at every
# corner and only the cells differ.
file mkdir $views_dir
extract_parasitics -ext_model_file $rcx_rules
write_spef ${view_name}_$corner.spef
read_spef ${view_name}_$corner.spef

# Timing model
write_timing_model -library_name ${top_module}_$corner ${view_name}_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {!$write_once} {
  exit
}

# Abstract
# Supply straps on M7 become pins, the reserved M7 bands stay obstructions.
write_abstract_lef $view_name.lef

# Netlist and constraints of both modes
write_verilog $view_name.v
write_sdc $view_name.func.sdc
set_mode shift
read_sdc [env_or SHIFT_SDC_FILE constraints/shift.sdc]
set_propagated_clock [all_clocks]
write_sdc $view_name.shift.sdc
