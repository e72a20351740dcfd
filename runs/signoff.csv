name,figure,value
ilkn_bridge,cell_area_um2,21748.2
ilkn_bridge,core_area_um2,80488.6
ilkn_bridge,die_area_um2,80705.5
ilkn_bridge,hold_slack_ns,0.011251
ilkn_bridge,period_ns,0.941176
ilkn_bridge,power_mw,140.637
ilkn_bridge,setup_slack_ns,0.023351
ilkn_bridge,synth_cells,93606
ilkn_bridge,wire_length_um,1.37078e+06
