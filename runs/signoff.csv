name,figure,value
tdc_evb,bench_cycles,14168
tdc_evb,bench_event_overhead_cycles,2
tdc_evb,bench_hit_stall_cycles,0
tdc_evb,bench_overload_hit_drops,4362
tdc_evb,cell_area_um2,613162
tdc_evb,core_area_um2,5.55085e+06
tdc_evb,die_area_um2,5.60109e+06
tdc_evb,excepted_endpoints,13596
tdc_evb,exceptions,16
tdc_evb,hold_slack_ns,0.086273
tdc_evb,max_delays_ns,37.5
tdc_evb,period_ns,12.5
tdc_evb,power_mw,122.478
tdc_evb,setup_slack_ns,2.12611
tdc_evb,synth_cells,48690
tdc_evb,timed_endpoints,58692
tdc_evb,wire_length_um,3.05505e+06
