name,figure,value
tdc_evb,bench_cycles,14168
tdc_evb,bench_event_overhead_cycles,2
tdc_evb,bench_hit_stall_cycles,0
tdc_evb,cell_area_um2,616143
tdc_evb,core_area_um2,5.54188e+06
tdc_evb,die_area_um2,5.59983e+06
tdc_evb,excepted_endpoints,13878
tdc_evb,exceptions,16
tdc_evb,hold_slack_ns,0.097338
tdc_evb,max_delays_ns,37.5
tdc_evb,period_ns,12.5
tdc_evb,power_mw,125.001
tdc_evb,setup_slack_ns,1.42484
tdc_evb,synth_cells,48913
tdc_evb,timed_endpoints,59522
tdc_evb,wire_length_um,3.01126e+06
