name,figure,value
rce_sequencer,bench_alarm_latency_edges,2
rce_sequencer,bench_beats_per_cycle,4
rce_sequencer,bench_cycles,2112
rce_sequencer,bench_lanes,16
rce_sequencer,cell_area_um2,23952
rce_sequencer,core_area_um2,51993.4
rce_sequencer,die_area_um2,51993.4
rce_sequencer,hold_slack_ns,0.001047
rce_sequencer,period_ns,0.8
rce_sequencer,power_mw,87.678
rce_sequencer,setup_slack_ns,-0.089687
rce_sequencer,synth_cells,109682
rce_sequencer,wire_length_um,2.53849e+06
rce_slice,bench_alarm_latency_edges,2
rce_slice,bench_beats_per_cycle,4
rce_slice,bench_cycles,2102
rce_slice,bench_lanes,16
rce_slice,cell_area_um2,7090.75
rce_slice,core_area_um2,15937.7
rce_slice,die_area_um2,15937.7
rce_slice,excepted_endpoints,0
rce_slice,exceptions,4
rce_slice,hold_slack_ns,0.006798
rce_slice,period_ns,0.8
rce_slice,power_mw,82.2061
rce_slice,setup_slack_ns,0.003265
rce_slice,synth_cells,34674
rce_slice,timed_endpoints,45118
rce_slice,wire_length_um,491169
