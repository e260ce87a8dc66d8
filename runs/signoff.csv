name,figure,value
bittern_part,bench_clk_h_per_time,4
bittern_part,bench_dividers,8
bittern_part,bench_frames_per_clk_q,1
bittern_part,bench_latency_crossings,18
bittern_part,cell_area_um2,1.08548e+06
bittern_part,core_area_um2,2.29876e+06
bittern_part,die_area_um2,2.36561e+06
bittern_part,excepted_endpoints,0
bittern_part,exceptions,3
bittern_part,hold_slack_ns,0.049615
bittern_part,period_ns,6
bittern_part,power_mw,135.832
bittern_part,setup_slack_ns,0.127641
bittern_part,synth_cells,46111
bittern_part,timed_endpoints,53666
bittern_part,wire_length_um,2.62476e+06
