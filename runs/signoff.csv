name,figure,value
kerava_srt,bench_update_cycles,49315
kerava_srt,cell_area_um2,14375.2
kerava_srt,core_area_um2,61181.8
kerava_srt,die_area_um2,64495.5
kerava_srt,excepted_endpoints,40676
kerava_srt,exceptions,14
kerava_srt,hold_slack_ns,0.007105
kerava_srt,max_delays_ns,12.7437
kerava_srt,period_ns,0.7092
kerava_srt,power_mw,355.32
kerava_srt,setup_slack_ns,0.015227
kerava_srt,synth_cells,67623
kerava_srt,timed_endpoints,107353
kerava_srt,wire_length_um,815951
