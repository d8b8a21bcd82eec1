name,figure,value
tdc_evb,bench_cycles,14240
tdc_evb,bench_event_overhead_cycles,2
tdc_evb,bench_hit_stall_cycles,0
tdc_evb,bench_overload_dropped_events,61
tdc_evb,bench_overload_hit_drops,4473
tdc_evb,cell_area_um2,632537
tdc_evb,core_area_um2,5.55085e+06
tdc_evb,die_area_um2,5.60109e+06
tdc_evb,excepted_endpoints,54912
tdc_evb,exceptions,19
tdc_evb,hold_slack_ns,0.06133
tdc_evb,max_delays_ns,87.5
tdc_evb,period_ns,12.5
tdc_evb,power_mw,103.197
tdc_evb,setup_slack_ns,0.409173
tdc_evb,synth_cells,44817
tdc_evb,timed_endpoints,76243
tdc_evb,wire_length_um,2.94173e+06
tdc_evb_eco,bench_cycles,14240
tdc_evb_eco,bench_event_overhead_cycles,2
tdc_evb_eco,bench_hit_stall_cycles,0
tdc_evb_eco,bench_overload_dropped_events,61
tdc_evb_eco,bench_overload_hit_drops,4473
tdc_evb_eco,cell_area_um2,630754
tdc_evb_eco,core_area_um2,5.55085e+06
tdc_evb_eco,die_area_um2,5.60109e+06
tdc_evb_eco,excepted_endpoints,47552
tdc_evb_eco,exceptions,19
tdc_evb_eco,hold_slack_ns,0.075034
tdc_evb_eco,max_delays_ns,87.5
tdc_evb_eco,period_ns,12.5
tdc_evb_eco,power_mw,122.847
tdc_evb_eco,setup_slack_ns,1.49353
tdc_evb_eco,synth_cells,49319
tdc_evb_eco,timed_endpoints,70157
tdc_evb_eco,wire_length_um,3.05423e+06
