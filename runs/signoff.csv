name,figure,value
srstx,bench_latency_cycles,32
srstx,bench_symbol_cycles,204
srstx,cell_area_um2,10867.6
srstx,core_area_um2,27191.1
srstx,die_area_um2,28665.4
srstx,excepted_endpoints,13383
srstx,exceptions,23
srstx,hold_slack_ns,0.006237
srstx,max_delays_ns,0.889
srstx,period_ns,0.889
srstx,power_mw,55.6034
srstx,setup_slack_ns,0.026201
srstx,synth_cells,69621
srstx,timed_endpoints,83963
srstx,wire_length_um,351773
