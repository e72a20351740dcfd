# Power grid of ilkn_bridge

source flow/config.tcl

read_views {}
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply connections
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# M7 straps between the reserved bands
# The bands are read back from the floorplan's obstructions; one strap pair sits
# in the middle of each gap, so the pitch is the band pitch.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  error "no $reserved_layer reservation in the floorplan"
}
set band_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set gap_from   [expr {double([lindex $bands 0 1]) / $dbu}]
set gap_to     [expr {double([lindex $bands 1 0]) / $dbu}]
set pair_width [expr {2 * $m7_strap_width_um + $m7_strap_spacing_um}]
set m7_offset  [expr {($gap_from + $gap_to - $pair_width) / 2}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
foreach {layer settings} [list M5 $m5_strap M6 $m6_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width_um -spacing $m7_strap_spacing_um \
  -pitch $band_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macro grid
# M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells [list $ingress_macro $egress_macro] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid macros -layer M5 \
  -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
  -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply pins on M7 only
# With the core on the die edge, pdngen also makes pins of the lower layers'
# ends; the block is fed from above, so only the M7 straps stay pins.
foreach net_name [list $power_net $ground_net] {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db  $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
