name,figure,value
msr,bench_cycles,139949
msr,bench_pixels_per_clock,1
msr,cell_area_um2,938678
msr,core_area_um2,4.08305e+06
msr,die_area_um2,4.26513e+06
msr,excepted_endpoints,5596
msr,exceptions,10
msr,hold_slack_ns,0.079708
msr,max_delays_ns,13
msr,period_ns,8.68
msr,power_mw,46.7466
msr,setup_slack_ns,0.954117
msr,synth_cells,44884
msr,timed_endpoints,33606
msr,wire_length_um,3.20461e+06
msr_eco120,bench_cycles,139949
msr_eco120,bench_pixels_per_clock,1
msr_eco120,cell_area_um2,940719
msr_eco120,core_area_um2,4.08305e+06
msr_eco120,die_area_um2,4.26513e+06
msr_eco120,excepted_endpoints,5596
msr_eco120,exceptions,10
msr_eco120,hold_slack_ns,0.092613
msr_eco120,max_delays_ns,13
msr_eco120,period_ns,8.333
msr_eco120,power_mw,48.6336
msr_eco120,setup_slack_ns,0.607415
msr_eco120,synth_cells,44884
msr_eco120,timed_endpoints,33606
msr_eco120,wire_length_um,3.20545e+06
