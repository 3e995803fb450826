name,figure,value
mic_tile,bench_estimate_latency_cycles,28
mic_tile,bench_latency_cycles,48
mic_tile,bench_symbols_per_cycle,64
mic_tile,cell_area_um2,2912.11
mic_tile,core_area_um2,4859.4
mic_tile,die_area_um2,5023.8
mic_tile,excepted_endpoints,0
mic_tile,exceptions,2
mic_tile,hold_slack_ns,0.010058
mic_tile,period_ns,0.941176
mic_tile,power_mw,8.01761
mic_tile,setup_slack_ns,0.016641
mic_tile,synth_cells,19821
mic_tile,timed_endpoints,10126
mic_tile,wire_length_um,92596.3
tucana_mic,bench_estimate_latency_cycles,28
tucana_mic,bench_latency_cycles,48
tucana_mic,bench_symbols_per_cycle,64
tucana_mic,cell_area_um2,4598.85
tucana_mic,core_area_um2,69032.2
tucana_mic,die_area_um2,70567.2
tucana_mic,excepted_endpoints,736
tucana_mic,exceptions,26
tucana_mic,hold_slack_ns,0.003773
tucana_mic,max_delays_ns,0.941176
tucana_mic,period_ns,0.941176
tucana_mic,power_mw,125.373
tucana_mic,setup_slack_ns,0.016317
tucana_mic,synth_cells,21983
tucana_mic,timed_endpoints,32548
tucana_mic,wire_length_um,592339
tucana_mic_hold,bench_estimate_latency_cycles,28
tucana_mic_hold,bench_latency_cycles,48
tucana_mic_hold,bench_symbols_per_cycle,64
tucana_mic_hold,cell_area_um2,4605.73
tucana_mic_hold,core_area_um2,69032.2
tucana_mic_hold,die_area_um2,70567.2
tucana_mic_hold,excepted_endpoints,736
tucana_mic_hold,exceptions,26
tucana_mic_hold,hold_slack_ns,0.001622
tucana_mic_hold,max_delays_ns,0.941176
tucana_mic_hold,period_ns,0.941176
tucana_mic_hold,power_mw,125.585
tucana_mic_hold,setup_slack_ns,0.019263
tucana_mic_hold,synth_cells,21983
tucana_mic_hold,timed_endpoints,32548
tucana_mic_hold,wire_length_um,602482
