# Layout settings of ilkn_bridge from the clock tree on, read after flow/config.tcl

# Corners
# Clock tree, routing and ECO repair hold at both corners. The SRAM views are
# typical only and serve both.
set corners {ss ff}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz
                 OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib
                 SIMPLE_${vt}_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend fast_libs $platform_dir/lib/NLDM/$ingress_macro.lib $platform_dir/lib/NLDM/$egress_macro.lib
# Hold cells
# The platform's dont-use pattern bars the kit's hold buffers (HBxp67), and it
# reads no RVT views. The RVT views of the buffer group are read here and the
# RVT hold buffers are freed for hold repair alone: free during the other
# repairs, sizing took them as small buffers, even on the test_mode port. They
# give more delay per cell than the LVT buffer that repair takes by default.
foreach corner {SS FF} {
  set group asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  if {$corner eq "SS"} {
    lappend slow_libs $platform_dir/lib/NLDM/$group
  } else {
    lappend fast_libs $platform_dir/lib/NLDM/$group
  }
}
lappend dont_use_cells *_ASAP7_75t_R
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::hold_cells]
}
set corner_libs [dict create ss $slow_libs ff $fast_libs]
set rcx_rules $platform_dir/rcx_patterns.rules

# Clock tree: hub and trunk
set clock_hub_unit     u_clock_reset
set divider_patterns   {u_clock_reset.half_q* u_clock_reset.port_q*}
set divider_sync_pattern u_clock_reset.u_divider_sync.*
set hub_spread_um      3.0
set clock_mux_cell     AO22x2_ASAP7_75t_SL
set trunk_ndr          clock_trunk
set trunk_ndr_layers   M4:M7

# Clock tree: buffers and bounds
# M5 clock wires instead of the platform's averaged 51 ohm/um, which
# overstates the tree's delay by about half.
set clock_wire_layer   M5
# The tree cells are SLVT: the divided clocks can only land near the core
# sinks if every tree is as shallow as it can be.
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_buffers      {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_buffer       BUFx16f_ASAP7_75t_SL
set sram_clock_buffer  BUFx6f_ASAP7_75t_SL
set pin_repeater_um    60
# The first repeater of a forwarded pin shares the mux output with the tree
# root, so it is a small one to keep the mux fast.
set pin_first_repeater BUFx4f_ASAP7_75t_SL
set clock_max_skew_ps  50
set clock_max_slew_ps  70
set clock_cluster_size 64
set clock_buffer_distance_um 200

# Clock tree: core root and crossing delay
# A buffer between the divider taps and the core tree unloads the core mux, so
# the dividers switch earlier. Buffer stages on the leaf nets of the crossing
# core registers then move them towards the divided sinks, as far as the core
# insertion limit allows.
set core_delay_buffer  BUFx4_ASAP7_75t_SL
set root_delay_steps   1
set core_delay_steps   8
set crossing_delay_buffer BUFx12f_ASAP7_75t_SL
set landing_aim_ps     40
# The placement estimate reads the core sinks 15 to 28 ps later than the
# routed extraction, so the estimate may pass the limit by that much. With
# 25 ps, run2's routed core insertion came to 354.7 ps; 18 ps is used now.
set insertion_margin_ps -18

# Clock tree: clk_port_out pin delay
# Buffers at the pin hold the pin's clock back towards the mean clk_port sink,
# so that MAC inputs, timed from the pin, meet hold at the port registers
# without a hold buffer chain on every bit. The clock tree stage sets them on
# placement parasitics, and the first ECO round adds more on the extracted
# wires, both at SS: the pin goes to pin_landing_aim_ps before the mean sink,
# within the divided insertion limit less pin_insertion_margin_ps.
# The MAC inputs' hold is timed at FF, where the pin's small buffers are
# faster against the tree than at SS: in run11 the pin led the mean sink by
# 8.3 ps at SS and by 28.9 ps at FF, and the MAC inputs took 1,646 hold cells.
# The aim is therefore 20 ps after the mean at SS, so that the insertion limit
# is what binds. The MAC outputs, whose hold a later pin reduces, launch from
# the same leaves and add the register's clock-to-output; they had hold to
# spare in run8 (+22.9 ps at FF after repair).
set pin_delay_buffer      BUFx2_ASAP7_75t_L
set pin_delay_steps       12
set pin_landing_aim_ps    -20
set pin_insertion_margin_ps 10

# Clock tree: shift clocks of the divided domains
# Buffers on the divided muxes' scan_clk inputs stand in for the core mux,
# divider and inverter ahead of those muxes in functional mode.
set shift_delay_buffer BUFx2_ASAP7_75t_L
set shift_delay_steps  16

# Clock tree: targets (ps), held by scripts/clock_report.tcl
set core_insertion_limit_ps    350
set divided_insertion_limit_ps 420
set clock_skew_limit_ps        80
set landing_limit_ps           80

# Timing repair
set setup_margin_ps    10
# Sign-off's hold slack at FF fell short of the flow's by at most 5.8 ps on the
# endpoints that the flow put under 30 ps (run8, runs/hold.rst).
set hold_margin_ps     6
# Sign-off read the Interlaken inputs 9.5 ps worse than the flow on average
# and 13.4 ps at worst, and the scan inputs 13.8 ps worse (run10): their
# budgets take a reference register near the mean clock arrival, which the
# flow picks before it has the extracted wires. These ports get extra padding.
set port_hold_extra    {ilkn_* 14 scan_in* 14}
# The ECO rounds repair slew and load on the extracted wires too, with this
# share of each limit in hand: run2 left 13 pins at 0.356 ns against 0.32 ns.
set eco_slew_margin_pct 10
# Hold repair of the ECO rounds aims this far past the hold margin
set hold_aim_extra_ps   4
# Passes of slew and hold repair on a round's own extraction, after its
# detailed route
set eco_passes          2

# Clock edits of the ECO rounds (flow/eco_clock.tcl)
# The stages aim at the core insertion limit and the landing limit with 4 ps in
# hand, and the leaf trims after them with 12 ps, since the edited clock nets
# are only estimated until they are routed. A stage moves a leaf net by 15 to
# 20 ps, more than the trims' window between the two targets, so the stages
# may end inside the trims' margin and the trims' finer steps take the nets
# into the window. With 12 ps for the stages too, port 0's offer-gate leaves
# got no landing stage under the core target and landed 16 ps past the trims'
# landing target (trial on run15's routed database: clk_port landing 83.2 ps
# against the 80 ps limit). One landing stage gives about 15 ps. The trims
# choose the last stage's driver among clock_trim_cells (delay on a leaf net of
# 34 sinks, run13: BUFx12f and BUFx16f the fastest, then BUFx24 +3.4 ps, BUFx12f
# LVT +3.7, BUFx10 +4.9, BUFx6f +6.0, BUFx8 +9.2, BUFx6f LVT +11.1, BUFx4f
# +13.5).
set clock_eco_margin_ps   4
set clock_trim_margin_ps  12
set clock_eco_stage_ps    15
set clock_eco_max_stages  3
# The stages pair each crossing register with every register it exchanges data
# with. With each register's worst path alone, a register that fans out to a
# whole bus (an egress valid bit into 256 MAC data bits) was paired with none
# of it and landed 100.2 ps early in a trial.
set clock_eco_buffer      BUFx6f_ASAP7_75t_SL
set clock_trim_cells      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
                           BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                           BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}

# Routing
# Global route capacity cut per layer. The placement's trial route used under a
# fifth of M1-M7 but crowded the pin rows (4 % of the die over full, worst
# beside the egress macros), so the lower layers, which also carry pin access
# and the rails, keep the most room for detailed routing.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set antenna_diode      {}

# Finish
# Fill and decap in every flavour, since the filler must match the implant of
# its neighbours (the taps are RVT).
set filler_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}
set gds_layer_map      $platform_dir/KLayout/asap7.lyt
set cell_gds_files     {}
foreach tag $vt_tags {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
# The SRAM macros have no layout: they stream as empty cells of their own name.
set empty_gds_cells    [list $ingress_macro $egress_macro]

# Vt mix
set slvt_limit_pct     32

# Clock arrivals
# The rising-edge arrival of the named clock at a register's clock pin, midway
# between early and late so that the derates count once each way, in the given
# scene or the current one; empty where that clock does not reach the pin.
proc sink_arrival {pin clock_name {scene {}}} {
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -scene $scene]
  }
  with_output_to_variable text {report_arrival {*}$scene_option -digits 2 $pin}
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Clock arrival at an output port, the mean of early and late, from the first
# of the clocks named that reaches it
proc pin_arrival {port clock_names {scene {}}} {
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -scene $scene]
  }
  with_output_to_variable text {report_arrival {*}$scene_option -digits 2 [get_ports $port]}
  foreach clock_name $clock_names {
    if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no arrival of $clock_names at $port"
}

# Sources of the divided clocks
# The two divider flops and the two flops of the synchronizer that releases
# their clear sit on the clock root and are no sinks of any tree.
proc divider_cells {} {
  return [lmap cell [get_cells $::divider_patterns] { get_full_name $cell }]
}

proc divider_sync_cells {} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $::divider_sync_pattern [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

# The one cell that drives a net, or "" for none or several
proc net_driver {net_name} {
  set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}

# Registers that exchange data between clk_core and a divided clock
# Every pair, in both directions, as a list of {launching clock, launching
# clock pin, capturing clock pin}. The timer finds the capturing registers,
# and each one's fan-in cone gives all its launching registers, since a
# register's worst path names only one of them.
proc crossing_pairs {clock_name} {
  set found {}
  foreach {from to} [list clk_core $clock_name $clock_name clk_core] {
    set launching_pins [all_registers -clock $from -clock_pins]
    set launching [dict create]
    foreach pin $launching_pins {
      dict set launching [get_full_name $pin] $pin
    }
    set ends [find_timing_paths -path_delay max \
      -from $launching_pins -to [all_registers -clock $to -data_pins] \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set end_pin [get_property $end endpoint_clock_pin]
      foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $start]
        if {[dict exists $launching $name]} {
          lappend found [list $from [dict get $launching $name] $end_pin]
        }
      }
    }
  }
  return $found
}

# Mean and latest arrival of a clock over every step-th pin of a list, by
# default of every register clock pin of that clock
proc clock_arrivals {clock_name step {pins {}} {scene {}}} {
  if {[llength $pins] == 0} {
    set pins [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins]
  }
  set values {}
  set index 0
  foreach pin $pins {
    if {[incr index] % $step} {
      continue
    }
    set time [sink_arrival $pin $clock_name $scene]
    if {$time ne ""} {
      lappend values $time
    }
  }
  if {[llength $values] == 0} {
    error "no arrivals of $clock_name"
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# clk_port_out pin delay
# Buffers of pin_delay_buffer at (x, y) between the clk_port_out pin and its
# driver, one at a time, until the pin reaches its target: pin_landing_aim_ps
# before the mean clk_port sink (taken over every sample-th sink), within the
# divided insertion limit less pin_insertion_margin_ps. A buffer that takes the
# pin past the target is taken out again. The script refresh runs before each
# reading (placement parasitics at the clock tree stage); the script
# before_removal runs with the name of a buffer about to be taken out. Returns
# the buffers that stay, held against later repair.
proc clk_port_out_delay {x y sample scene refresh before_removal} {
  set cells {}
  eval $refresh
  set port_mean [lindex [clock_arrivals clk_port $sample {} $scene] 0]
  set target [expr {min($port_mean - $::pin_landing_aim_ps, $::divided_insertion_limit_ps - $::pin_insertion_margin_ps)}]
  for {set step 0} {$step <= $::pin_delay_steps} {incr step} {
    eval $refresh
    set pin_time [pin_arrival clk_port_out {clk_port_out clk_port} $scene]
    puts [format "clk_port_out delay: %d buffers, pin %.1f ps, target %.1f ps (clk_port mean %.1f ps)" \
      [llength $cells] $pin_time $target $port_mean]
    if {$pin_time > $target && [llength $cells] > 0} {
      set name [get_full_name [get_cells [lindex $cells end]]]
      if {$before_removal ne ""} {
        {*}$before_removal $name
      }
      remove_buffers $name
      set cells [lrange $cells 0 end-1]
      puts "clk_port_out delay: last buffer taken out"
      break
    }
    if {$step == $::pin_delay_steps || $pin_time >= $target} {
      break
    }
    set cell [insert_buffer -buffer_cell $::pin_delay_buffer -load_pins [get_ports clk_port_out] \
      -location [list $x $y] -buffer_name clk_port_out_delay -net_name clk_port_out_pin]
    if {$cell eq ""} {
      error "clk_port_out delay: no buffer inserted"
    }
    lappend cells $cell
  }
  # The buffers are held only now, since a held buffer is not taken out
  if {[llength $cells] > 0} {
    set_dont_touch [get_cells $cells]
  }
  eval $refresh
  set pin_time [pin_arrival clk_port_out {clk_port_out clk_port} $scene]
  if {[llength $cells] > 0 && $pin_time > $target} {
    error [format "clk_port_out delay: pin at %.1f ps, past its target of %.1f ps" $pin_time $target]
  }
  return $cells
}

# Timing of the clock tree, route and ECO stages
# Both modes are timed at each corner given: the flow's SDC as mode func and the
# scan shift SDC as mode shift, each with a scene of its own, so that repair
# sees the shift paths, on which every domain runs on scan_clk, as well as the
# functional ones. Clocks are propagated in both. The router's timer infers a
# clock gating check in shift mode on each clock mux, between scan_clk and the
# divider output that test_mode deselects; the sign-off timer infers none (run2
# passed its gating items in shift mode), and no repair could meet it, so that
# check is switched off in the flow's shift mode only.
set shift_sdc_file [env_or SHIFT_SDC_FILE constraints/shift.sdc]

# With handoff set, the functional constraints are read a second time without
# the input driving cell, as mode handoff, so that hold repair also meets hold
# as the hand-off timing models see it. The driver cannot be taken off again
# within one mode: set_input_transition and set_drive leave it in place.
proc read_modes {corners {handoff 0}} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  set modes {func shift}
  if {$handoff} {
    set ::views_without_driver 1
    read_sdc -mode handoff $::sdc_file
    unset ::views_without_driver
    lappend modes handoff
  }
  foreach corner $corners {
    set libs [dict get $::corner_libs $corner]
    foreach mode $modes {
      define_scene ${corner}_$mode -mode $mode -liberty $libs
    }
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode shift
  # The muxes are the first cells behind scan_clk's chain of buffers.
  set muxes {}
  set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$inst getName] ni $muxes} {
        lappend muxes [$inst getName]
      }
    }
  }
  if {[llength $muxes] != 3} {
    error "expected three clock muxes behind scan_clk, found [llength $muxes]"
  }
  set_disable_inferred_clock_gating [get_pins -of_objects [get_cells $muxes] -filter "direction == input"]
  set_mode func
}

proc backend_timing {corners {handoff 0}} {
  read_modes $corners $handoff
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Port buffers: the buffer cells that stand first on each signal port's net,
# the clock pins' buffers aside, which the clock tree stage places. A hold cell
# that hold repair put between a pin and its port buffer is no port buffer: it
# is passed over, to the port buffer behind it. Taken for one, it went back to
# the port buffer cell in the next ECO round, whose hold padding was then lost
# (67 cells in run13's third round, padded again in its fourth).
proc port_buffers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [regexp {^(clk_|scan_clk)} [$bterm getName]]} {
      continue
    }
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_port_buffer_cell [[$inst getMaster] getName]]} {
          continue
        }
        if {![is_hold_repair_cell $inst]} {
          lappend names [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

# A cell that hold repair inserted, by the name that the repair gives it
proc is_hold_repair_cell {inst} {
  return [regexp {^hold(_port)?[0-9]+$} [$inst getName]]
}

