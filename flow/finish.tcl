# Final database of ilkn_bridge: fill, supplies, netlist

source flow/config.tcl
source flow/config_backend.tcl

read_views $slow_libs
set final_source [env_or FINISH_FROM $results_dir/5_route.odb]
read_db $final_source

# Fill every row gap; the taps stay where the floorplan put them
filler_placement $filler_cells
check_placement
global_connect

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v
