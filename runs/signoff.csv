name,figure,value
msr,bench_cycles,139949
msr,bench_pixels_per_clock,1
msr,cell_area_um2,942506
msr,core_area_um2,4.08305e+06
msr,die_area_um2,4.26409e+06
msr,excepted_endpoints,5590
msr,exceptions,10
msr,hold_slack_ns,0.080339
msr,max_delays_ns,13
msr,period_ns,8.68
msr,power_mw,47.3335
msr,setup_slack_ns,0.68204
msr,synth_cells,44758
msr,timed_endpoints,33588
msr,wire_length_um,3.30246e+06
