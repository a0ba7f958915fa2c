name,figure,value
baguala_fec,bench_viterbi_mbps,21.836
baguala_fec,bench_viterbi_steps_mbps,21.876
baguala_fec,cell_area_um2,1.11644e+06
baguala_fec,core_area_um2,8.61352e+06
baguala_fec,die_area_um2,8.67102e+06
baguala_fec,excepted_endpoints,5142
baguala_fec,exceptions,26
baguala_fec,hold_slack_ns,0.050287
baguala_fec,max_delays_ns,51.428
baguala_fec,period_ns,11.428
baguala_fec,power_mw,16.5494
baguala_fec,setup_slack_ns,0.071547
baguala_fec,synth_cells,33596
baguala_fec,timed_endpoints,41538
baguala_fec,wire_length_um,3.64562e+06
