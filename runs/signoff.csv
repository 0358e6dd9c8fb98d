name,figure,value
kerava_srt,bench_update_cycles,65704
kerava_srt,cell_area_um2,13461
kerava_srt,core_area_um2,59880.1
kerava_srt,die_area_um2,63158.8
kerava_srt,excepted_endpoints,40378
kerava_srt,exceptions,14
kerava_srt,hold_slack_ns,0.008087
kerava_srt,max_delays_ns,12.7437
kerava_srt,period_ns,0.7092
kerava_srt,power_mw,351.469
kerava_srt,setup_slack_ns,0.030811
kerava_srt,synth_cells,64024
kerava_srt,timed_endpoints,106607
kerava_srt,wire_length_um,882498
