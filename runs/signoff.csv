name,figure,value
axis,bench_latency_cycles,25
axis,bench_strobe_mhz,20
axis,cell_area_um2,405589
axis,core_area_um2,1.01897e+06
axis,die_area_um2,1.03006e+06
axis,excepted_endpoints,0
axis,exceptions,4
axis,hold_slack_ns,0.035026
axis,period_ns,7.5
axis,power_mw,24.4844
axis,setup_slack_ns,0.128758
axis,synth_cells,24410
axis,timed_endpoints,12132
axis,wire_length_um,1.06214e+06
