name,figure,value
ilkn_bridge,bench_cycles,16908
ilkn_bridge,bench_line_rate_pct,100
ilkn_bridge,cell_area_um2,18027
ilkn_bridge,core_area_um2,80488.6
ilkn_bridge,die_area_um2,80705.5
ilkn_bridge,excepted_endpoints,32
ilkn_bridge,exceptions,10
ilkn_bridge,hold_slack_ns,0.004257
ilkn_bridge,max_delays_ns,0.941176
ilkn_bridge,period_ns,0.941176
ilkn_bridge,power_mw,134.615
ilkn_bridge,setup_slack_ns,0.028163
ilkn_bridge,synth_cells,93233
ilkn_bridge,timed_endpoints,109726
ilkn_bridge,wire_length_um,1.32085e+06
