# ilkn_bridge, scan shift (ps, fF)

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The forwarded clock pins carry scan_clk during shift
create_generated_clock -name clk_half_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_half_out]
create_generated_clock -name clk_port_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_port_out]
set_clock_uncertainty -setup 150 [get_clocks {clk_half_out clk_port_out}]
set_clock_uncertainty -hold 10 [get_clocks {clk_half_out clk_port_out}]

# Mode
# Scan shift: every clock mux gives scan_clk to its domain.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: the chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The muxes ignore clk_core while test_mode is 1, but the timer can't see that
# through the gate that forms each mux. Holding the pin low removes those arcs.
set_case_analysis 0 [get_ports clk_core]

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
# it into every arc from an input.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 20 [get_ports {clk_half_out clk_port_out}]

# Port budgets
# They count from the mean scan_clk arrival at the registers once the tree is
# built, as the functional budgets do from their clocks.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan ports, half a scan_clk period each way
set_input_delay {*}$scan_outside 2500 [get_ports scan_in*]
set_output_delay {*}$scan_outside 2500 [get_ports scan_out*]

# Functional pins, held by the tester during shift and timed like the scan ports
set data_inputs [get_ports -filter "direction == input" {mac* ilkn_* s_axi_*}]
set data_outputs [get_ports -filter "direction == output" {mac* ilkn_* s_axi_*}]
set_input_delay {*}$scan_outside 2500 $data_inputs
set_output_delay {*}$scan_outside 2500 $data_outputs


# Resets
set reset_inputs [get_ports {rst_core_n rst_half_n rst_port_n}]

# The reset pins assert asynchronously and are released through two-flop
# synchronizers, so they are bounded to one core period instead of timed to a clock.
set_max_delay -ignore_clock_latency 941.176 -from $reset_inputs

# A removal miss at a synchronizer's first stage only delays the release by a
# cycle, so the reset pins carry no hold check.
set_false_path -hold -from $reset_inputs
