name,figure,value
dfr_link,bench_decode_latency_cycles,55
dfr_link,cell_area_um2,671297
dfr_link,core_area_um2,1.97492e+06
dfr_link,die_area_um2,2.02255e+06
dfr_link,excepted_endpoints,1550
dfr_link,exceptions,11
dfr_link,hold_slack_ns,0.072831
dfr_link,max_delays_ns,7.5
dfr_link,period_ns,7.5
dfr_link,power_mw,73.1344
dfr_link,setup_slack_ns,0.735464
dfr_link,synth_cells,32932
dfr_link,timed_endpoints,33119
dfr_link,wire_length_um,2.48867e+06
dfr_link_eco2,bench_decode_latency_cycles,55
dfr_link_eco2,cell_area_um2,676740
dfr_link_eco2,core_area_um2,1.97492e+06
dfr_link_eco2,die_area_um2,2.02255e+06
dfr_link_eco2,excepted_endpoints,1536
dfr_link_eco2,exceptions,11
dfr_link_eco2,hold_slack_ns,0.102798
dfr_link_eco2,max_delays_ns,7.5
dfr_link_eco2,period_ns,7.5
dfr_link_eco2,power_mw,72.6954
dfr_link_eco2,setup_slack_ns,0.854069
dfr_link_eco2,synth_cells,35297
dfr_link_eco2,timed_endpoints,33032
dfr_link_eco2,wire_length_um,2.47239e+06
dfr_top,bench_link_disabled_set_cycles,3.307
dfr_top,bench_sample_set_cycles,3.306
dfr_top,cell_area_um2,539125
dfr_top,core_area_um2,9.29608e+06
dfr_top,die_area_um2,9.74628e+06
dfr_top,excepted_endpoints,986
dfr_top,exceptions,15
dfr_top,hold_slack_ns,0.097253
dfr_top,max_delays_ns,22.5
dfr_top,period_ns,7.5
dfr_top,power_mw,329.771
dfr_top,setup_slack_ns,0.1799
dfr_top,synth_cells,19704
dfr_top,timed_endpoints,34812
dfr_top,wire_length_um,2.54346e+06
dfr_top_eco,bench_link_disabled_set_cycles,3.313
dfr_top_eco,bench_sample_set_cycles,3.308
dfr_top_eco,cell_area_um2,515184
dfr_top_eco,core_area_um2,9.29608e+06
dfr_top_eco,die_area_um2,9.74628e+06
dfr_top_eco,excepted_endpoints,944
dfr_top_eco,exceptions,15
dfr_top_eco,hold_slack_ns,0.090652
dfr_top_eco,max_delays_ns,22.5
dfr_top_eco,period_ns,7.5
dfr_top_eco,power_mw,324.176
dfr_top_eco,setup_slack_ns,0.158044
dfr_top_eco,synth_cells,18861
dfr_top_eco,timed_endpoints,33887
dfr_top_eco,wire_length_um,2.55417e+06
dfr_top_eco2,bench_link_disabled_set_cycles,3.313
dfr_top_eco2,bench_sample_set_cycles,3.308
dfr_top_eco2,cell_area_um2,522504
dfr_top_eco2,core_area_um2,9.29608e+06
dfr_top_eco2,die_area_um2,9.74628e+06
dfr_top_eco2,excepted_endpoints,944
dfr_top_eco2,exceptions,15
dfr_top_eco2,hold_slack_ns,0.079337
dfr_top_eco2,max_delays_ns,22.5
dfr_top_eco2,period_ns,7.5
dfr_top_eco2,power_mw,328.444
dfr_top_eco2,setup_slack_ns,0.258154
dfr_top_eco2,synth_cells,18863
dfr_top_eco2,timed_endpoints,34067
dfr_top_eco2,wire_length_um,2.54998e+06
