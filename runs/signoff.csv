name,figure,value
quad_agent,bench_completion_latency,5
quad_agent,bench_completion_rate,1
quad_agent,bench_header_latency,7
quad_agent,bench_header_rate,1
quad_agent,cell_area_um2,16572.1
quad_agent,core_area_um2,40469.6
quad_agent,die_area_um2,42330.5
quad_agent,excepted_endpoints,190
quad_agent,exceptions,10
quad_agent,hold_slack_ns,-0.008016
quad_agent,max_delays_ns,0.943
quad_agent,period_ns,0.943
quad_agent,power_mw,114.149
quad_agent,setup_slack_ns,-0.057225
quad_agent,synth_cells,72689
quad_agent,timed_endpoints,98526
quad_agent,wire_length_um,1.23624e+06
