name,figure,value
qru,bench_cycles,23250
qru,bench_tone_budget_pct,90
qru,cell_area_um2,18702.2
qru,core_area_um2,44519.6
qru,die_area_um2,45963.4
qru,excepted_endpoints,0
qru,exceptions,2
qru,hold_slack_ns,-0.004593
qru,period_ns,0.889
qru,power_mw,83.8738
qru,setup_slack_ns,-0.213017
qru,synth_cells,116328
qru,timed_endpoints,70178
qru,wire_length_um,1.09269e+06
