name,figure,value
recon-func,bench_bist_from_ns,150997
recon-func,bench_bist_to_ns,168999
recon-func,bench_fit_interval_cycles,12
recon-func,bench_latency_cycles,67
recon-func,bench_saturated_from_ns,31890
recon-func,bench_saturated_to_ns,61090
recon-func,cell_area_um2,1.59599e+06
recon-func,core_area_um2,4.10437e+06
recon-func,die_area_um2,4.19304e+06
recon-func,excepted_endpoints,624
recon-func,exceptions,14
recon-func,hold_slack_ns,0.107317
recon-func,max_delays_ns,23.598
recon-func,period_ns,7.299
recon-func,power_mw,103.426
recon-func,setup_slack_ns,0.387615
recon-func,synth_cells,82603
recon-func,timed_endpoints,117135
recon-func,wire_length_um,7.11814e+06
