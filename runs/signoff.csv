name,figure,value
lunella_rsp,bench_doppler_cycles,6048
lunella_rsp,bench_range_cycles,13072
lunella_rsp,cell_area_um2,11072.8
lunella_rsp,core_area_um2,34767
lunella_rsp,die_area_um2,35594.3
lunella_rsp,excepted_endpoints,169
lunella_rsp,exceptions,13
lunella_rsp,hold_slack_ns,0.007311
lunella_rsp,max_delays_ns,4.941
lunella_rsp,period_ns,0.941
lunella_rsp,power_mw,59.7329
lunella_rsp,setup_slack_ns,0.02914
lunella_rsp,synth_cells,68375
lunella_rsp,timed_endpoints,52919
lunella_rsp,wire_length_um,417132
