name,figure,value
correlator,bench_correction_latency_cycles,552
correlator,bench_cycles,36067
correlator,bench_hop_cycles,4272
correlator,cell_area_um2,381117
correlator,core_area_um2,1.02798e+06
correlator,die_area_um2,1.053e+06
correlator,excepted_endpoints,4
correlator,exceptions,6
correlator,hold_slack_ns,0.032119
correlator,max_delays_ns,8.7
correlator,period_ns,8.7
correlator,power_mw,18.7613
correlator,setup_slack_ns,0.573584
correlator,synth_cells,23396
correlator,timed_endpoints,13576
correlator,wire_length_um,1.11217e+06
hop_estimator,bench_correction_latency_cycles,552
hop_estimator,bench_cycles,36067
hop_estimator,bench_hop_cycles,4272
hop_estimator,cell_area_um2,486740
hop_estimator,core_area_um2,5.80521e+06
hop_estimator,die_area_um2,5.86756e+06
hop_estimator,excepted_endpoints,12
hop_estimator,exceptions,6
hop_estimator,hold_slack_ns,0.066306
hop_estimator,max_delays_ns,8.7
hop_estimator,period_ns,8.7
hop_estimator,power_mw,84.7803
hop_estimator,setup_slack_ns,0.465113
hop_estimator,synth_cells,20693
hop_estimator,timed_endpoints,19278
hop_estimator,wire_length_um,2.44062e+06
