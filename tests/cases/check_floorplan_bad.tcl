# Broken floorplan for scripts/check_floorplan.tcl, which must reject it
#
# From a good floorplan DEF (BAD_FROM) this turns one ingress macro's pins away
# from its channel, moves clk_port_out to the south edge and drops one M7 band,
# then writes BAD_TO.

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(BAD_FROM)
set block [ord::get_db_block]

# Ingress macro facing the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ingress_macro && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}

# Forwarded clock on the wrong edge
place_pin -pin_name clk_port_out -layer M5 -location {187.5 0.15} -pin_size {0.024 0.3}

# One band fewer
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

write_def $::env(BAD_TO)
