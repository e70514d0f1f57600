name,figure,value
qru,bench_cycles,23392
qru,bench_pass_through_budget_pct,90.5
qru,bench_tone_budget_pct,89.2
qru,cell_area_um2,19145.3
qru,core_area_um2,44519.6
qru,die_area_um2,45963.4
qru,excepted_endpoints,0
qru,exceptions,2
qru,hold_slack_ns,0.011642
qru,period_ns,0.889
qru,power_mw,86.7926
qru,setup_slack_ns,0.002231
qru,synth_cells,119846
qru,timed_endpoints,73692
qru,wire_length_um,1.07997e+06
