name,figure,value
pfe_tile,cell_area_um2,6447.01
pfe_tile,core_area_um2,9658.96
pfe_tile,die_area_um2,10088.2
pfe_tile,excepted_endpoints,0
pfe_tile,exceptions,1
pfe_tile,hold_slack_ns,0.006018
pfe_tile,period_ns,0.9375
pfe_tile,power_mw,36.5099
pfe_tile,setup_slack_ns,0.037454
pfe_tile,synth_cells,43765
pfe_tile,timed_endpoints,25429
pfe_tile,wire_length_um,165949
quena_pfe,bench_cycles,11442
quena_pfe,bench_drain_cycles,1048
quena_pfe,bench_pair_phase_end_ns,9065.8
quena_pfe,bench_pair_phase_start_ns,3733.2
quena_pfe,bench_step_pairs_per_cycle,5.64
quena_pfe,bench_sustained_pairs_per_cycle,6.68
quena_pfe,cell_area_um2,14774.3
quena_pfe,core_area_um2,151460
quena_pfe,die_area_um2,153223
quena_pfe,excepted_endpoints,33302
quena_pfe,exceptions,9
quena_pfe,hold_slack_ns,-0.21462
quena_pfe,max_delays_ns,0.9375
quena_pfe,period_ns,0.9375
quena_pfe,power_mw,558.704
quena_pfe,setup_slack_ns,-0.807524
quena_pfe,synth_cells,66384
quena_pfe,timed_endpoints,86819
quena_pfe,wire_length_um,1.70202e+06
