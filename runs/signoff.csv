name,figure,value
correlator,bench_correction_latency_cycles,552
correlator,bench_cycles,36067
correlator,bench_hop_cycles,4272
correlator,cell_area_um2,384787
correlator,core_area_um2,1.02798e+06
correlator,die_area_um2,1.053e+06
correlator,excepted_endpoints,4
correlator,exceptions,6
correlator,hold_slack_ns,0.027864
correlator,max_delays_ns,8.7
correlator,period_ns,8.7
correlator,power_mw,21.6982
correlator,setup_slack_ns,0.424235
correlator,synth_cells,23056
correlator,timed_endpoints,13558
correlator,wire_length_um,1.06482e+06
