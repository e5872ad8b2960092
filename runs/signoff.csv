name,figure,value
adige_lmon,bench_cycles_per_word,2
adige_lmon,bench_storm_read_waits,8
adige_lmon,bench_storm_snapshot_read_waits,8
adige_lmon,cell_area_um2,18705
adige_lmon,core_area_um2,36636.6
adige_lmon,die_area_um2,37480.1
adige_lmon,excepted_endpoints,462
adige_lmon,exceptions,15
adige_lmon,hold_slack_ns,0.005683
adige_lmon,max_delays_ns,5
adige_lmon,period_ns,1
adige_lmon,power_mw,68.8116
adige_lmon,setup_slack_ns,0.005124
adige_lmon,synth_cells,125129
adige_lmon,timed_endpoints,98873
adige_lmon,wire_length_um,812384
