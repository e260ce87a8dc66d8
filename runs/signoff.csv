name,figure,value
bittern_part,bench_clk_h_per_time,4
bittern_part,bench_dividers,8
bittern_part,bench_frames_per_clk_q,1
bittern_part,bench_latency_crossings,18
bittern_part,cell_area_um2,1.08972e+06
bittern_part,core_area_um2,2.29876e+06
bittern_part,die_area_um2,2.36561e+06
bittern_part,excepted_endpoints,0
bittern_part,exceptions,3
bittern_part,hold_slack_ns,0.046328
bittern_part,period_ns,6
bittern_part,power_mw,135.794
bittern_part,setup_slack_ns,0.120267
bittern_part,synth_cells,46111
bittern_part,timed_endpoints,53666
bittern_part,wire_length_um,2.62791e+06
bittern_top,bench_clk_h_per_time,4
bittern_top,bench_dividers,8
bittern_top,bench_frames_per_clk_q,1
bittern_top,bench_latency_crossings,18
bittern_top,cell_area_um2,1.0493e+06
bittern_top,channel_interval,32
bittern_top,core_area_um2,1.17719e+07
bittern_top,die_area_um2,1.19307e+07
bittern_top,excepted_endpoints,2322
bittern_top,exceptions,13
bittern_top,hold_slack_ns,0.062811
bittern_top,max_delays_ns,6
bittern_top,multicycles,3
bittern_top,period_ns,6
bittern_top,power_mw,672.998
bittern_top,setup_slack_ns,-2.72857
bittern_top,synth_cells,43604
bittern_top,timed_endpoints,48875
bittern_top,wire_length_um,3.76072e+06
