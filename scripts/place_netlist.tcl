# Netlists of the placed design: whole, and a functional copy without scan outputs and taps

source flow/config.tcl

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FULL)

set block [ord::get_db_block]

# Scan outputs
set removed_ports 0
foreach bterm [$block getBTerms] {
  if {[regsub {\[\d+\]$} [$bterm getName] {}] eq $scan_out_port} {
    odb::dbBTerm_destroy $bterm
    incr removed_ports
  }
}

# Cells without logic
set removed_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr removed_cells [$master getName]
    odb::dbInst_destroy $inst
  }
}

puts "functional copy: $removed_ports scan outputs removed"
dict for {name count} $removed_cells {
  puts "functional copy: $count $name removed"
}
write_verilog $::env(NETLIST_FUNCTIONAL)
