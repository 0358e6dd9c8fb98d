name,figure,value
kerava_srt,bench_update_cycles,65704
kerava_srt,cell_area_um2,13229.4
kerava_srt,core_area_um2,59880.1
kerava_srt,die_area_um2,63158.8
kerava_srt,excepted_endpoints,40376
kerava_srt,exceptions,14
kerava_srt,hold_slack_ns,0.008001
kerava_srt,max_delays_ns,12.7437
kerava_srt,period_ns,0.7092
kerava_srt,power_mw,350.621
kerava_srt,setup_slack_ns,0.027196
kerava_srt,synth_cells,64433
kerava_srt,timed_endpoints,106602
kerava_srt,wire_length_um,836605
