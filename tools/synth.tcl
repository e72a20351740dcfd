# Synthesis of ilkn_bridge at the slow corner
# gatesyn tools/synth.tcl STAGE_DEPTH OUT_DIR SDC RTL_FILES..

lassign $argv stage_depth out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Libraries: LVT first, so flops and clock cells are LVT; SLVT for late paths; macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]
read_liberty $macro_libs

# DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Registers keep their RTL names for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ilkn_bridge -parameter STAGE_DEPTH=$stage_depth $rtl_files
link_design ilkn_bridge

# Clock muxes and gates stay as instantiated. Module instances carry no module
# name here, so their instance names are taken from the sources.
set clock_cells {}
foreach source $rtl_files {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach {match module instance} [regexp -all -inline {\m(clock_mux|clock_gate)\s+(\w+)\s*\(} $text] {
    lappend clock_cells {*}[get_cells -hierarchical *$instance]
  }
}
set_dont_touch $clock_cells

# The divided trees are built to land with the core sinks, and the port budgets
# count from the registers' clock, so all clocks are taken as ideal with no latency.
proc read_constraints {sdc_file} {
  read_sdc -read_dir /opt/signoff $sdc_file
  set_clock_latency 0 [all_clocks]
}

read_constraints $sdc_file

# Without -provable the equivalence proof ran past half an hour undecided; with
# it, under a minute, for 0.2% more cells
synthesize -provable -stages $out_dir/stages

# The clock roots are stand-in gates until mapping, so the reports need the
# constraints read again on the netlist
read_constraints $sdc_file

# Results
write_netlist $out_dir/ilkn_bridge.v
report_results > $out_dir/ilkn_bridge.results
report_checks -path_count 20 > $out_dir/ilkn_bridge.paths
report_estimate > $out_dir/ilkn_bridge.estimate
report_cell_usage > $out_dir/ilkn_bridge.cells
write_cell_counts -netlist $out_dir/ilkn_bridge.v -top ilkn_bridge -macro_lib [lindex $macro_libs 0] \
  $out_dir/ilkn_bridge.counts
