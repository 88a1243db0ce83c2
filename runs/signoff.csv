name,figure,value
ipse,bench_cycles,61189
ipse,bench_pass1_latency_cycles,8
ipse,bench_pass1_packets_per_kcycle,499.1
ipse,bench_pass2_latency_cycles,7
ipse,bench_pass2_packets_per_kcycle,499.1
ipse,cell_area_um2,12465.7
ipse,core_area_um2,74120.1
ipse,die_area_um2,74745.2
ipse,excepted_endpoints,2880
ipse,exceptions,12
ipse,hold_slack_ns,0.000925
ipse,max_delays_ns,7.499
ipse,period_ns,0.833
ipse,power_mw,139.547
ipse,setup_slack_ns,0.008422
ipse,synth_cells,65194
ipse,timed_endpoints,65905
ipse,wire_length_um,1.15877e+06
ipse_eco,bench_cycles,61189
ipse_eco,bench_pass1_latency_cycles,8
ipse_eco,bench_pass1_packets_per_kcycle,499.1
ipse_eco,bench_pass2_latency_cycles,7
ipse_eco,bench_pass2_packets_per_kcycle,499.1
ipse_eco,cell_area_um2,12469.6
ipse_eco,core_area_um2,74120.1
ipse_eco,die_area_um2,74745.2
ipse_eco,eco_instances,38
ipse_eco,excepted_endpoints,2880
ipse_eco,exceptions,12
ipse_eco,hold_slack_ns,0.000302
ipse_eco,max_delays_ns,7.499
ipse_eco,period_ns,0.833
ipse_eco,power_mw,139.554
ipse_eco,setup_slack_ns,0.008304
ipse_eco,synth_cells,65766
ipse_eco,timed_endpoints,65909
ipse_eco,wire_length_um,1.15932e+06
