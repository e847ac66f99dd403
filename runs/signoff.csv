name,figure,value
mtna_port,bench_cycles,50242
mtna_port,bench_deskew_blocks_lost,0
mtna_port,bench_egress_gbps,200.01
mtna_port,bench_gap_lapses,0
mtna_port,bench_gap_lapses_part,0
mtna_port,bench_gap_pairs,2164
mtna_port,bench_gap_worst_idle,2
mtna_port,bench_ingress_gbps,200.01
mtna_port,bench_lane_skew_ns,60
mtna_port,bench_method_egress_gbps,200
mtna_port,bench_method_ingress_gbps,200.01
mtna_port,cell_area_um2,7317.56
mtna_port,core_area_um2,9727.78
mtna_port,die_area_um2,9727.78
mtna_port,excepted_endpoints,467
mtna_port,exceptions,19
mtna_port,hold_slack_ns,0.006019
mtna_port,max_delays_ns,1.533
mtna_port,period_ns,0.833
mtna_port,power_mw,23.5687
mtna_port,setup_slack_ns,0.016228
mtna_port,synth_cells,35820
mtna_port,timed_endpoints,46711
mtna_port,wire_length_um,256583
mtna_top,bench_cycles,50242
mtna_top,bench_deskew_blocks_lost,0
mtna_top,bench_egress_gbps,200.01
mtna_top,bench_gap_lapses,0
mtna_top,bench_gap_lapses_part,0
mtna_top,bench_gap_pairs,2164
mtna_top,bench_gap_worst_idle,2
mtna_top,bench_ingress_gbps,200.01
mtna_top,bench_lane_skew_ns,60
mtna_top,bench_method_egress_gbps,200
mtna_top,bench_method_ingress_gbps,200.01
mtna_top,cell_area_um2,20367.2
mtna_top,core_area_um2,132713
mtna_top,die_area_um2,132713
mtna_top,excepted_endpoints,1673
mtna_top,exceptions,25
mtna_top,hold_slack_ns,0.009622
mtna_top,max_delays_ns,1.933
mtna_top,period_ns,0.833
mtna_top,power_mw,473.118
mtna_top,setup_slack_ns,0.024647
mtna_top,synth_cells,74478
mtna_top,timed_endpoints,119357
mtna_top,wire_length_um,1.326e+06
