name,figure,value
debander,bench_delay_lines,13.1125
debander,bench_pixels_per_clock,1
debander,cell_area_um2,11962.8
debander,core_area_um2,143064
debander,die_area_um2,146856
debander,excepted_endpoints,54
debander,exceptions,8
debander,hold_slack_ns,0.011905
debander,max_delays_ns,2.22
debander,multicycles,3
debander,period_ns,0.701
debander,power_mw,194.966
debander,setup_slack_ns,0.016661
debander,synth_cells,56132
debander,timed_endpoints,132016
debander,wire_length_um,1.40133e+06
