# Broken spare cells for scripts/spare_report.tcl, which must reject them
#
# From a good DEF (BAD_FROM) this hangs the output of one spare NAND on a new
# net and removes one spare flop, then writes BAD_TO.

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(BAD_FROM)
set block [ord::get_db_block]

# Spare output in use
set gate [$block findInst ${spare_prefix}00_nand2_0]
set net [odb::dbNet_create $block ${spare_prefix}00_used]
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}

# Spare flop gone
odb::dbInst_destroy [$block findInst ${spare_prefix}01_flop_0]

write_def $::env(BAD_TO)
