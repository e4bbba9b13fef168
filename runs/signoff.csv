name,figure,value
pfe_tile,cell_area_um2,6092.95
pfe_tile,core_area_um2,9395.42
pfe_tile,die_area_um2,9818.83
pfe_tile,excepted_endpoints,0
pfe_tile,exceptions,1
pfe_tile,hold_slack_ns,0.009518
pfe_tile,period_ns,0.9375
pfe_tile,power_mw,34.3518
pfe_tile,setup_slack_ns,0.024664
pfe_tile,synth_cells,40629
pfe_tile,timed_endpoints,23264
pfe_tile,wire_length_um,154328
