name,figure,value
debander,bench_delay_lines,13.1125
debander,bench_pixels_per_clock,1
debander,cell_area_um2,11963.1
debander,core_area_um2,143064
debander,die_area_um2,146856
debander,excepted_endpoints,33016
debander,exceptions,11
debander,hold_slack_ns,0.011905
debander,max_delays_ns,2.22
debander,multicycles,3
debander,period_ns,0.701
debander,power_mw,194.966
debander,setup_slack_ns,0.016661
debander,synth_cells,57253
debander,timed_endpoints,150519
debander,wire_length_um,1.40141e+06
debander_165hz,bench_delay_lines,13.1125
debander_165hz,bench_pixels_per_clock,1
debander_165hz,cell_area_um2,14239.9
debander_165hz,core_area_um2,143064
debander_165hz,die_area_um2,146856
debander_165hz,excepted_endpoints,38000
debander_165hz,exceptions,11
debander_165hz,hold_slack_ns,0.011596
debander_165hz,max_delays_ns,2.185
debander_165hz,multicycles,3
debander_165hz,period_ns,0.612
debander_165hz,power_mw,225.99
debander_165hz,setup_slack_ns,0.024992
debander_165hz,synth_cells,65798
debander_165hz,timed_endpoints,178421
debander_165hz,wire_length_um,1.38419e+06
debander_165hz_eco1,bench_delay_lines,13.1125
debander_165hz_eco1,bench_pixels_per_clock,1
debander_165hz_eco1,cell_area_um2,14239.9
debander_165hz_eco1,core_area_um2,143064
debander_165hz_eco1,die_area_um2,146856
debander_165hz_eco1,excepted_endpoints,38000
debander_165hz_eco1,exceptions,11
debander_165hz_eco1,hold_slack_ns,0.011596
debander_165hz_eco1,max_delays_ns,2.185
debander_165hz_eco1,multicycles,3
debander_165hz_eco1,period_ns,0.612
debander_165hz_eco1,power_mw,226.067
debander_165hz_eco1,setup_slack_ns,-0.040267
debander_165hz_eco1,synth_cells,66294
debander_165hz_eco1,timed_endpoints,178451
debander_165hz_eco1,wire_length_um,1.38781e+06
debander_eco1,bench_delay_lines,13.1125
debander_eco1,bench_pixels_per_clock,1
debander_eco1,cell_area_um2,12002
debander_eco1,core_area_um2,143064
debander_eco1,die_area_um2,146856
debander_eco1,excepted_endpoints,33106
debander_eco1,exceptions,11
debander_eco1,hold_slack_ns,0.010026
debander_eco1,max_delays_ns,2.22
debander_eco1,multicycles,3
debander_eco1,period_ns,0.701
debander_eco1,power_mw,195.079
debander_eco1,setup_slack_ns,0.017404
debander_eco1,synth_cells,56377
debander_eco1,timed_endpoints,150834
debander_eco1,wire_length_um,1.41392e+06
debander_l2,bench_delay_lines,5.1125
debander_l2,bench_pixels_per_clock,1
debander_l2,cell_area_um2,7370.22
debander_l2,core_area_um2,64676.4
debander_l2,die_area_um2,67243.7
debander_l2,excepted_endpoints,21530
debander_l2,exceptions,11
debander_l2,hold_slack_ns,0.010791
debander_l2,max_delays_ns,2.22
debander_l2,multicycles,3
debander_l2,period_ns,0.701
debander_l2,power_mw,98.8022
debander_l2,setup_slack_ns,0.042782
debander_l2,synth_cells,35270
debander_l2,timed_endpoints,91300
debander_l2,wire_length_um,707504
