name,figure,value
kerava_srt,bench_update_cycles,65699
kerava_srt,cell_area_um2,13398.5
kerava_srt,core_area_um2,59880.1
kerava_srt,die_area_um2,63158.8
kerava_srt,excepted_endpoints,38676
kerava_srt,exceptions,14
kerava_srt,hold_slack_ns,0.007048
kerava_srt,max_delays_ns,12.7437
kerava_srt,period_ns,0.7092
kerava_srt,power_mw,349.487
kerava_srt,setup_slack_ns,0.013121
kerava_srt,synth_cells,62385
kerava_srt,timed_endpoints,102336
kerava_srt,wire_length_um,867848
