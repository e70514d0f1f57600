name,figure,value
qru,bench_cycles,23250
qru,bench_tone_budget_pct,90
qru,cell_area_um2,19315.3
qru,core_area_um2,44375.5
qru,die_area_um2,45817
qru,excepted_endpoints,0
qru,exceptions,2
qru,hold_slack_ns,-0.051302
qru,period_ns,0.889
qru,power_mw,82.6932
qru,setup_slack_ns,-0.424065
qru,synth_cells,118337
qru,timed_endpoints,67036
qru,wire_length_um,1.12413e+06
