name,figure,value
tdc_evb,bench_cycles,14168
tdc_evb,bench_event_overhead_cycles,2
tdc_evb,bench_hit_stall_cycles,0
tdc_evb,cell_area_um2,616824
tdc_evb,core_area_um2,5.55085e+06
tdc_evb,die_area_um2,5.60109e+06
tdc_evb,excepted_endpoints,13596
tdc_evb,exceptions,16
tdc_evb,hold_slack_ns,0.093793
tdc_evb,max_delays_ns,37.5
tdc_evb,period_ns,12.5
tdc_evb,power_mw,124.71
tdc_evb,setup_slack_ns,1.37101
tdc_evb,synth_cells,49041
tdc_evb,timed_endpoints,59515
tdc_evb,wire_length_um,3.02081e+06
