name,figure,value
qru,bench_cycles,23392
qru,bench_pass_through_budget_pct,90.5
qru,bench_tone_budget_pct,89.2
qru,cell_area_um2,18751.1
qru,core_area_um2,44519.6
qru,die_area_um2,45963.4
qru,excepted_endpoints,0
qru,exceptions,2
qru,hold_slack_ns,-0.008498
qru,period_ns,0.889
qru,power_mw,86.4998
qru,setup_slack_ns,-0.036745
qru,synth_cells,116901
qru,timed_endpoints,70590
qru,wire_length_um,1.05716e+06
