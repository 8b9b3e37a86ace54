name,figure,value
aru,bench_pixels_per_cycle,2
aru,bench_registration_cycles,17969
aru,bench_stars,32
aru,cell_area_um2,1.80457e+06
aru,core_area_um2,4.02772e+06
aru,die_area_um2,4.09073e+06
aru,excepted_endpoints,8382
aru,exceptions,10
aru,hold_slack_ns,0.071657
aru,max_delays_ns,48.333
aru,period_ns,8.333
aru,power_mw,48.5078
aru,registration_cycles_n32,17969
aru,setup_slack_ns,0.108741
aru,synth_cells,63662
aru,timed_endpoints,73929
aru,wire_length_um,5.58647e+06
aru-eco,bench_pixels_per_cycle,2
aru-eco,bench_registration_cycles,17906
aru-eco,bench_stars,32
aru-eco,cell_area_um2,1.38514e+06
aru-eco,core_area_um2,4.02772e+06
aru-eco,die_area_um2,4.09073e+06
aru-eco,excepted_endpoints,8392
aru-eco,exceptions,10
aru-eco,hold_slack_ns,0.071601
aru-eco,max_delays_ns,48.333
aru-eco,period_ns,8.333
aru-eco,power_mw,32.9682
aru-eco,registration_cycles_n32,17906
aru-eco,setup_slack_ns,0.110524
aru-eco,synth_cells,60129
aru-eco,timed_endpoints,52076
aru-eco,wire_length_um,4.91573e+06
