# ilkn_bridge, functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Output pin of the clock mux behind a divider flop: the nearest cell in the
# flop's fanout that test_mode also reaches within five levels (its port buffer,
# up to two repeaters that repair may add on its net, an inverter, the mux). Before mapping,
# synthesis shows the mux as a stand-in gate whose pin is gone from its netlist,
# so there the clock starts at the flop output instead.
proc divided_clock_root {divider} {
  set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
  set selected {}
  foreach cell [get_fanout -from [get_ports test_mode] -only_cells -levels 5] {
    lappend selected [get_full_name $cell]
  }
  set outputs [get_pins -of_objects [get_cells $divider] -filter "direction == output"]
  foreach levels {1 2 3 4} {
    foreach cell [get_fanout -from $outputs -only_cells -levels $levels] {
      set name [get_full_name $cell]
      if {$name in $selected && $name ni $registers} {
        if {[string match _logic* $name]} {
          return $outputs
        }
        return [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  error "no clock mux found behind $divider"
}

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_half and clk_port
set half_root [divided_clock_root u_clock_reset.half_q*]
set port_root [divided_clock_root u_clock_reset.port_q*]

# Divided clocks are defined on the clock mux outputs, not on the divider
# flops, because the tree builder stops on a clock defined at a flop output.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 2 $half_root
set_clock_uncertainty -setup 56.48 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# Same reason as for clk_half
create_generated_clock -name clk_port -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 4 $port_root
set_clock_uncertainty -setup 112.95 [get_clocks clk_port]
set_clock_uncertainty -hold 10 [get_clocks clk_port]

# Forwarded clocks
create_generated_clock -name clk_half_out -source $half_root -master_clock clk_half \
  -divide_by 1 [get_ports clk_half_out]
set_clock_uncertainty -setup 56.48 [get_clocks clk_half_out]
set_clock_uncertainty -hold 10 [get_clocks clk_half_out]

create_generated_clock -name clk_port_out -source $port_root -master_clock clk_port \
  -divide_by 1 [get_ports clk_port_out]
set_clock_uncertainty -setup 112.95 [get_clocks clk_port_out]
set_clock_uncertainty -hold 10 [get_clocks clk_port_out]

# Mode
# Functional mode: every clock mux selects its functional input.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift is off, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The muxes ignore scan_clk while test_mode is 0, but the timer can't see that
# through the gate that forms each mux. Holding the pin low removes those arcs.
set_case_analysis 0 [get_ports scan_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Drivers and loads
# The hand-off views leave the driver out, since the timing model would count
# it into every arc from an input. The flow's hold rounds at FF time the block
# that way too.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 20 [get_ports {clk_half_out clk_port_out}]

# Port budgets
# Every clock's mean arrival is measured here, ahead of the port delays and the
# reset exceptions. A measurement taken after such a change times the whole
# layout again, which took about 25 s at SS on the final layout.
source /opt/signoff/sdc.tcl
set clock_outside [dict create]
foreach clock_name {clk_core clk_half clk_port} {
  dict set clock_outside $clock_name [at_mean_arrival $clock_name]
}

# MAC buses, timed at the forwarded clock pin
set mac_inputs [get_ports -filter "direction == input" mac*]
set mac_outputs [get_ports -filter "direction == output" mac*]
set_input_delay -clock clk_port_out -max 1880 $mac_inputs
set_input_delay -clock clk_port_out -min 0 $mac_inputs
set_output_delay -clock clk_port_out -max 1880 $mac_outputs
set_output_delay -clock clk_port_out -min 0 $mac_outputs

# Interlaken buses
set ilkn_inputs [get_ports -filter "direction == input" ilkn_*]
set ilkn_outputs [get_ports -filter "direction == output" ilkn_*]
set core_outside [dict get $clock_outside clk_core]
set_input_delay {*}$core_outside -max 380 $ilkn_inputs
set_input_delay {*}$core_outside -min 0 $ilkn_inputs
set_output_delay {*}$core_outside -max 380 $ilkn_outputs
set_output_delay {*}$core_outside -min 0 $ilkn_outputs

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set half_outside [dict get $clock_outside clk_half]
set_input_delay {*}$half_outside -max 1030 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 1030 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

# Resets
set reset_inputs [get_ports {rst_core_n rst_half_n rst_port_n}]

# The reset pins assert asynchronously and are released through two-flop
# synchronizers, so they are bounded to one core period instead of timed to a clock.
set_max_delay -ignore_clock_latency 941.176 -from $reset_inputs

# A removal miss at a synchronizer's first stage only delays the release by a
# cycle, so the reset pins carry no hold check.
set_false_path -hold -from $reset_inputs

# Scan ports
# With scan_en at 0 the chains carry no data, but the stitched ports still reach
# flops, so they get half a core period on each side to stay constrained. Each
# port counts from the clock of the flop at its end of the chain: the chains
# begin in the divided domains, and a scan input timed against clk_core reached
# its first clk_port flop as a crossing under clk_port's setup uncertainty,
# whose hold padding at FF then left no room for setup at SS (run18). Before
# the layout flow stitches the chains the ports reach no flop, and count from
# clk_core.

# The end flop is looked up among the registers of each divided clock. Asking
# its clock pin for its clocks instead makes the timer propagate every clock
# arrival first, which took 10 to 22 s more at SS on the final layout.
proc scan_port_clock {port divided_registers} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    dict for {clock_name registers} $divided_registers {
      if {$cell in $registers} {
        return $clock_name
      }
    }
  }
  return clk_core
}
set divided_registers [dict create]
foreach clock_name {clk_half clk_port} {
  dict set divided_registers $clock_name [all_registers -clock $clock_name -cells]
}
set scan_ports [dict create]
foreach port [get_ports {scan_in* scan_out*}] {
  dict lappend scan_ports [scan_port_clock $port $divided_registers] [get_full_name $port]
}
dict for {clock_name names} $scan_ports {
  set outside [dict get $clock_outside $clock_name]
  set scan_inputs [get_ports $names -filter "direction == input"]
  set scan_outputs [get_ports $names -filter "direction == output"]
  if {[llength $scan_inputs] > 0} {
    set_input_delay {*}$outside -max 470 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
  }
  if {[llength $scan_outputs] > 0} {
    set_output_delay {*}$outside -max 470 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
  }
}
