# Layout settings of ilkn_bridge, by stage

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and folders
set top_module   ilkn_bridge
set netlist      [env_or NETLIST build/synth/ilkn_bridge.v]
set sdc_file     [env_or SDC_FILE constraints/func.sdc]
set results_dir  [env_or FLOW_DIR build/flow]
set reports_dir  $results_dir/reports

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set vt_tags      {L SL R}
set cell_lefs    {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set ingress_macro fakeram_256x128
set egress_macro  fakeram7_256x256
set macro_lefs    [list $platform_dir/lef/$ingress_macro.lef $platform_dir/lef/$egress_macro.lef]

# Slow corner views (LVT first, SLVT for repair)
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$ingress_macro.lib $platform_dir/lib/NLDM/$egress_macro.lib
set rc_script    $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Floorplan: outline
# The outline holds cell area plus macro area at core_utilization. It is
# frozen with the RTL (commit 1769c6e): the scan netlist's 16,265.2 um2 of
# cells and 22,407.8 um2 of macros at 48% give 401.760 x 200.880 um. With
# die_size_um empty, cell_area_um2 "netlist" measures the scan netlist, and a
# number replaces that for a netlist that is not the design's.
set core_utilization   0.48
set utilization_band   0.015
set aspect_ratio       2.0
set cell_area_um2      [env_or CELL_AREA_UM2 netlist]
set die_size_um        {401.760 200.880}
set outline_grid_um    2.16
set core_inset_um      0.27

# Floorplan: macros
set macro_halo_um      2.0
set ingress_channel_um 20.0
set ingress_channel_min_um 15.0
set ingress_west_ports {0 1}
set ingress_east_ports {2 3}
set edge_tolerance_um  0.1

# Floorplan: taps
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance_um    25
set tap_limit_um       30

# Floorplan: M7 reservation for the top level's lanes
set reserved_layer     M7
set reserved_share     [expr {1.0 / 3.0}]
set reserved_bands     30

# Floorplan: pins
set pin_length_um      0.3
set pin_track_step     2
set pin_strap_clearance_um 0.1
set north_pin_layers   {M5 M7}
set south_pin_layers   {M5 M7}
set west_pin_layers    {M4}
set west_pin_margin_um 2.0
set mac_pin_patterns   {mac@_rx_* mac@_tx_*}
set north_clock_pins   {clk_port_out}
set ilkn_pin_patterns  {ilkn_tx_* ilkn_rx_*}
set west_pin_patterns  {s_axi_* clk_core scan_clk rst_* test_mode scan_en scan_in* scan_out* clk_half_out}
set west_clock_pin     clk_core
set top_signal_layer   M7

# Power grid
set power_net          VDD
set ground_net         VSS
set supply_pin_layer   M7
set rail_width_um      0.018
set rail_pitch_um      0.54
set m5_strap           {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap           {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap_width_um  0.544
set m7_strap_spacing_um 0.4
set macro_m5_strap     {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
set m6_m7_cut_pitch    {0.078 0.078}

# Scan
set scan_chain_count   16
set scan_balance       0.10
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded      {u_clock_reset}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

proc scan_excluded_inst {name} {
  foreach unit $::scan_excluded {
    if {[regexp [format {(^|[./])%s[./\\]} $unit] $name]} {
      return 1
    }
  }
  return 0
}

# Cells that repair may put on a scan net: port and repair buffers, hold cells,
# clock buffers and inverters
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|CKBUF)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return none
}

# Placement
set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.62
set place_util_limit   0.62
# One small buffer at each signal port, which the repairs leave in place
set port_buffer_cell   BUFx2_ASAP7_75t_L
set port_buffer_reach_um 10.0
set port_buffer_far_patterns {^mac[0-9]_ ^ilkn_ ^s_axi_}

# Buffers and hold cells, which may stand between a pin and its logic
proc is_port_buffer_cell {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# A signal port meets logic where a cell on its net is neither a buffer nor a
# hold cell
proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![is_port_buffer_cell [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Signal ports that meet logic, by name, less those in skip
proc ports_meeting_logic {{skip {}}} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $skip && [port_meets_logic $bterm]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# A port's pin centre, and a port buffer placed there
proc pin_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc buffer_at_pin {bterm location} {
  set port [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_ports $port] -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $::port_buffer_cell -net [[$bterm getNet] getName] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
}

# A repair may take a port buffer out, as the clock tree stage's setup repair
# did on three ports in run18: each port that meets logic gets a buffer at its
# pin again, ahead of legalization. Placement also gives the first port buffers
# this way, with the clock pins skipped.
proc buffer_bare_ports {{skip {}}} {
  set ports [ports_meeting_logic $skip]
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    buffer_at_pin $bterm [pin_location $bterm]
  }
  set bare [ports_meeting_logic $skip]
  if {[llength $bare] > 0} {
    error "port buffers: $bare still meet logic"
  }
  return $ports
}

# A data port whose cells are not all buffers within reach of its pin gets one
# at the pin. A pin that drives the long wire itself loses hold in the hand-off
# models, which are timed without the input driver (up to 20 ps in run15). The
# clock, test and scan pins keep their cells, since the constraints look for
# each clock mux within five cells of test_mode.
proc port_needs_buffer {bterm location {reach_um ""}} {
  if {$reach_um eq ""} {
    set reach_um $::port_buffer_reach_um
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location pin_x pin_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_port_buffer_cell [[$inst getMaster] getName]]} {
      return 1
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach_um} {
      return 1
    }
  }
  return 0
}

# A stage that legalizes after the insertion passes a shorter reach, so that
# the move of a buffer just within reach cannot take it beyond
proc buffer_far_ports {{reach_um ""}} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"
        || ![regexp [join $::port_buffer_far_patterns |] $port]} {
      continue
    }
    set location [pin_location $bterm]
    if {[port_needs_buffer $bterm $location $reach_um]} {
      buffer_at_pin $bterm $location
      lappend ports $port
    }
  }
  set far [lmap port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {![port_needs_buffer $bterm [pin_location $bterm] $reach_um]} continue
    set port
  }]
  puts "port buffers: [llength $ports] inserted at far pins"
  if {[llength $far] > 0} {
    error "port buffers: $far still without a buffer at their pins"
  }
  return $ports
}

# Placement: spare cells
# Every group holds one of each tie cell and this mix: kind, cell, count, and
# the tie that its inputs take. The mix covers the fixes this logic tends to
# need: NAND, NOR and AOI for a term of a valid or enable, an AO22 with an
# inverter as the 2:1 mux leg (the kit has no mux cell), the XOR for a counter
# bit or a compare, a buffer for a long new wire, and two flops for a counter
# or register bit. The inputs are split over both tie cells, so that neither
# drives all 29 pins.
set spare_prefix       spare_
set spare_tie_high     TIEHIx1_ASAP7_75t_L
set spare_tie_low      TIELOx1_ASAP7_75t_L
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L     2 high
  nor2  NOR2x1_ASAP7_75t_L      2 low
  inv   INVx1_ASAP7_75t_L       2 low
  buf   BUFx2_ASAP7_75t_L       1 low
  aoi22 AOI22x1_ASAP7_75t_L     1 high
  ao22  AO22x1_ASAP7_75t_L      1 low
  xor2  XOR2x1_ASAP7_75t_L      1 high
  flop  DFFASRHQNx1_ASAP7_75t_L 2 low
}
# The flops take clock, data and RESETN low and SETN high: held in reset, each
# has a known state (QN high), so no spare shows X in four-state simulation.
set spare_high_pins    {SETN}
# Grid of 11 by 5 points over the core: no core point lies more than 27.1 um
# from one, inside the 28 um that the fill aims at (the reach less its margin).
set spare_grid         {11 5}
set spare_reach_um     30
set spare_reach_margin_um 2
set spare_min_spacing_um 10
# Extra groups in the busiest logic: unit, pattern of its cell names, groups
set spare_dense_bin_um 20
set spare_dense_units {
  egress   {^g_port\[\d+\]\.u_egress_buffer\.} 6
  csr      {^u_csr\.}                         5
  transmit {^g_port\[\d+\]\.u_port_tx\.}       4
  merge    {^u_merge\.}                       3
}

# Technology, cells and macros, and the Liberty views of one corner, as every stage reads them
proc read_views {libs} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
