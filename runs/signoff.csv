name,figure,value
flatiron_vtm,bench_step_cycles,7
flatiron_vtm,cell_area_um2,1.02153e+06
flatiron_vtm,core_area_um2,3.87479e+06
flatiron_vtm,die_area_um2,7.3441e+06
flatiron_vtm,excepted_endpoints,230
flatiron_vtm,exceptions,42
flatiron_vtm,hold_slack_ns,0.065177
flatiron_vtm,max_delays_ns,10
flatiron_vtm,period_ns,10
flatiron_vtm,power_mw,96.7946
flatiron_vtm,setup_slack_ns,0.717467
flatiron_vtm,synth_cells,40295
flatiron_vtm,timed_endpoints,61305
flatiron_vtm,wire_length_um,3.77953e+06
flatiron_vtm_eco1,bench_step_cycles,7
flatiron_vtm_eco1,cell_area_um2,920988
flatiron_vtm_eco1,core_area_um2,3.87479e+06
flatiron_vtm_eco1,die_area_um2,7.3441e+06
flatiron_vtm_eco1,excepted_endpoints,230
flatiron_vtm_eco1,exceptions,40
flatiron_vtm_eco1,hold_slack_ns,0.082787
flatiron_vtm_eco1,max_delays_ns,10
flatiron_vtm_eco1,period_ns,10
flatiron_vtm_eco1,power_mw,118.214
flatiron_vtm_eco1,setup_slack_ns,0.903584
flatiron_vtm_eco1,synth_cells,38541
flatiron_vtm_eco1,timed_endpoints,60625
flatiron_vtm_eco1,wire_length_um,3.23915e+06
