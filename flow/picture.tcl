# Layout picture of a saved stage, drawn from its DEF

source flow/config.tcl

read_views {}
read_def $::env(PICTURE_DEF)

# Supply wires and the M7 bands would hide the cells
set hidden {Nets/Power Nets/Ground Blockages/Routing Instances/Physical/*}
if {[env_or PICTURE_POWER 0]} {
  set hidden {Instances/Physical/*}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution [env_or PICTURE_RESOLUTION 0.25] {*}$options $::env(PICTURE_PNG)
