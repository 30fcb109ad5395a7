name,figure,value
srstx,bench_latency_cycles,32
srstx,bench_symbol_cycles,204
srstx,cell_area_um2,10867.6
srstx,core_area_um2,27191.1
srstx,die_area_um2,28665.4
srstx,excepted_endpoints,13485
srstx,exceptions,31
srstx,hold_slack_ns,0.006237
srstx,max_delays_ns,0.889
srstx,period_ns,0.889
srstx,power_mw,55.6034
srstx,setup_slack_ns,0.026201
srstx,synth_cells,69621
srstx,timed_endpoints,108037
srstx,wire_length_um,351773
srstx_1200,bench_latency_cycles,32
srstx_1200,bench_symbol_cycles,204
srstx_1200,cell_area_um2,11287.6
srstx_1200,core_area_um2,27191.1
srstx_1200,die_area_um2,28665.4
srstx_1200,excepted_endpoints,13497
srstx_1200,exceptions,31
srstx_1200,hold_slack_ns,0.006342
srstx_1200,max_delays_ns,0.8333
srstx_1200,period_ns,0.8333
srstx_1200,power_mw,59.9727
srstx_1200,setup_slack_ns,0.01119
srstx_1200,synth_cells,73436
srstx_1200,timed_endpoints,107761
srstx_1200,wire_length_um,352950
srstx_eco,bench_latency_cycles,32
srstx_eco,bench_symbol_cycles,204
srstx_eco,cell_area_um2,11015.1
srstx_eco,core_area_um2,27191.1
srstx_eco,die_area_um2,28665.4
srstx_eco,excepted_endpoints,13497
srstx_eco,exceptions,31
srstx_eco,hold_slack_ns,0.006621
srstx_eco,max_delays_ns,0.889
srstx_eco,period_ns,0.889
srstx_eco,power_mw,55.8583
srstx_eco,setup_slack_ns,0.026166
srstx_eco,synth_cells,70747
srstx_eco,timed_endpoints,107761
srstx_eco,wire_length_um,356832
srstx_lp,bench_latency_cycles,32
srstx_lp,bench_symbol_cycles,204
srstx_lp,cell_area_um2,11027.4
srstx_lp,core_area_um2,27191.1
srstx_lp,die_area_um2,28665.4
srstx_lp,excepted_endpoints,13509
srstx_lp,exceptions,31
srstx_lp,hold_slack_ns,0.006427
srstx_lp,max_delays_ns,0.889
srstx_lp,period_ns,0.889
srstx_lp,power_mw,37.7819
srstx_lp,setup_slack_ns,0.02613
srstx_lp,synth_cells,70954
srstx_lp,timed_endpoints,107791
srstx_lp,wire_length_um,357579
