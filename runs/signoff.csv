name,figure,value
ipse,bench_cycles,52997
ipse,bench_pass1_latency_cycles,8
ipse,bench_pass1_packets_per_kcycle,499.4
ipse,bench_pass2_latency_cycles,7
ipse,bench_pass2_packets_per_kcycle,499.4
ipse,cell_area_um2,12981.5
ipse,core_area_um2,74120.1
ipse,die_area_um2,74745.2
ipse,excepted_endpoints,2880
ipse,exceptions,12
ipse,hold_slack_ns,0.00415
ipse,max_delays_ns,7.499
ipse,period_ns,0.833
ipse,power_mw,139.12
ipse,setup_slack_ns,0.000727
ipse,synth_cells,64933
ipse,timed_endpoints,65783
ipse,wire_length_um,1.1591e+06
ipse_eco,bench_cycles,52997
ipse_eco,bench_pass1_latency_cycles,8
ipse_eco,bench_pass1_packets_per_kcycle,499.4
ipse_eco,bench_pass2_latency_cycles,7
ipse_eco,bench_pass2_packets_per_kcycle,499.4
ipse_eco,cell_area_um2,12985.4
ipse_eco,core_area_um2,74120.1
ipse_eco,die_area_um2,74745.2
ipse_eco,eco_instances,38
ipse_eco,excepted_endpoints,2880
ipse_eco,exceptions,12
ipse_eco,hold_slack_ns,0.004646
ipse_eco,max_delays_ns,7.499
ipse_eco,period_ns,0.833
ipse_eco,power_mw,139.127
ipse_eco,setup_slack_ns,0.000611
ipse_eco,synth_cells,65697
ipse_eco,timed_endpoints,65787
ipse_eco,wire_length_um,1.15972e+06
