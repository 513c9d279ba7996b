name,figure,value
bgs,bench_accum_cycles,6000
bgs,bench_accum_events,24000
bgs,bench_drain_cycles,1023
bgs,bench_generators,2
bgs,cell_area_um2,329412
bgs,core_area_um2,5.6736e+06
bgs,die_area_um2,5.77689e+06
bgs,drain_cycles_per_generator,2046
bgs,events_per_cycle,4
bgs,excepted_endpoints,4416
bgs,exceptions,12
bgs,hold_slack_ns,0.098853
bgs,max_delays_ns,13.333
bgs,period_ns,13.333
bgs,power_mw,98.5372
bgs,setup_slack_ns,0.097195
bgs,synth_cells,32302
bgs,timed_endpoints,20723
bgs,wire_length_um,2.08488e+06
