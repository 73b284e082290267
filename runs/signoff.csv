name,figure,value
recon-func,bench_fit_interval_cycles,12
recon-func,bench_latency_cycles,67
recon-func,bench_saturated_from_ns,411005
recon-func,bench_saturated_to_ns,441661
recon-func,cell_area_um2,1.53951e+06
recon-func,core_area_um2,4.10437e+06
recon-func,die_area_um2,4.19304e+06
recon-func,excepted_endpoints,564
recon-func,exceptions,11
recon-func,hold_slack_ns,0.085133
recon-func,max_delays_ns,23.598
recon-func,period_ns,7.299
recon-func,power_mw,40.7227
recon-func,setup_slack_ns,0.58174
recon-func,synth_cells,81646
recon-func,timed_endpoints,90078
recon-func,wire_length_um,6.41156e+06
