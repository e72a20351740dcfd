# Gate netlist of a saved layout stage, for the scan shift bench
#
# openroad -exit scripts/scan_netlist.tcl with SCAN_DEF (the stage's DEF) and
# SCAN_NETLIST (the Verilog to write).

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

write_verilog $::env(SCAN_NETLIST)
