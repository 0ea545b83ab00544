name,figure,value
msr,bench_cycles,139949
msr,bench_pixels_per_clock,1
msr,cell_area_um2,939404
msr,core_area_um2,4.08305e+06
msr,die_area_um2,4.26513e+06
msr,excepted_endpoints,5596
msr,exceptions,10
msr,hold_slack_ns,0.075004
msr,max_delays_ns,13
msr,period_ns,8.68
msr,power_mw,46.7939
msr,setup_slack_ns,0.954116
msr,synth_cells,44884
msr,timed_endpoints,33606
msr,wire_length_um,3.20806e+06
msr_eco120,bench_cycles,139949
msr_eco120,bench_pixels_per_clock,1
msr_eco120,cell_area_um2,941690
msr_eco120,core_area_um2,4.08305e+06
msr_eco120,die_area_um2,4.26513e+06
msr_eco120,excepted_endpoints,5596
msr_eco120,exceptions,10
msr_eco120,hold_slack_ns,0.092615
msr_eco120,max_delays_ns,13
msr_eco120,period_ns,8.333
msr_eco120,power_mw,48.6823
msr_eco120,setup_slack_ns,0.609624
msr_eco120,synth_cells,44884
msr_eco120,timed_endpoints,33606
msr_eco120,wire_length_um,3.20916e+06
