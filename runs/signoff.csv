name,figure,value
helvite_iwq,bench_pair_port_lines_per_cycle,0.5
helvite_iwq,bench_port_lines_per_cycle,0.9995
helvite_iwq,bench_record_reads_per_line,1
helvite_iwq,bench_snoop_latency_cycles,8
helvite_iwq,bench_stop_lines_per_cycle,1
helvite_iwq,cell_area_um2,7045.25
helvite_iwq,core_area_um2,184469
helvite_iwq,die_area_um2,185587
helvite_iwq,excepted_endpoints,508
helvite_iwq,exceptions,12
helvite_iwq,hold_slack_ns,0.00333
helvite_iwq,max_delays_ns,33.5295
helvite_iwq,period_ns,1.1765
helvite_iwq,power_mw,614.244
helvite_iwq,setup_slack_ns,0.023833
helvite_iwq,synth_cells,15614
helvite_iwq,timed_endpoints,42415
helvite_iwq,wire_length_um,1.23139e+06
helvite_iwq_b0,bench_pair_port_lines_per_cycle,0.5
helvite_iwq_b0,bench_port_lines_per_cycle,0.9995
helvite_iwq_b0,bench_snoop_latency_cycles,8
helvite_iwq_b0,bench_stop_lines_per_cycle,1
helvite_iwq_b0,cell_area_um2,7145.25
helvite_iwq_b0,core_area_um2,184469
helvite_iwq_b0,die_area_um2,185587
helvite_iwq_b0,eco_changed_pct,0.0261763
helvite_iwq_b0,excepted_endpoints,650
helvite_iwq_b0,exceptions,12
helvite_iwq_b0,hold_slack_ns,0.007193
helvite_iwq_b0,max_delays_ns,33.5295
helvite_iwq_b0,period_ns,1.1765
helvite_iwq_b0,power_mw,613.908
helvite_iwq_b0,setup_slack_ns,0.082496
helvite_iwq_b0,synth_cells,15446
helvite_iwq_b0,timed_endpoints,42411
helvite_iwq_b0,wire_length_um,1.23812e+06
helvite_iwq_c0,bench_pair_port_lines_per_cycle,0.5
helvite_iwq_c0,bench_port_lines_per_cycle,0.9995
helvite_iwq_c0,bench_record_reads_per_line,1
helvite_iwq_c0,bench_snoop_latency_cycles,8
helvite_iwq_c0,bench_stop_lines_per_cycle,1
helvite_iwq_c0,cell_area_um2,7173.65
helvite_iwq_c0,core_area_um2,184469
helvite_iwq_c0,die_area_um2,185587
helvite_iwq_c0,eco_changed_pct,0.524054
helvite_iwq_c0,excepted_endpoints,650
helvite_iwq_c0,exceptions,12
helvite_iwq_c0,hold_slack_ns,0.007193
helvite_iwq_c0,max_delays_ns,33.5295
helvite_iwq_c0,period_ns,1.1765
helvite_iwq_c0,power_mw,614.066
helvite_iwq_c0,setup_slack_ns,0.0824
helvite_iwq_c0,synth_cells,15446
helvite_iwq_c0,timed_endpoints,42411
helvite_iwq_c0,wire_length_um,1.23834e+06
iwq_part,bench_pair_port_lines_per_cycle,0.5
iwq_part,bench_port_lines_per_cycle,0.9995
iwq_part,bench_record_reads_per_line,1
iwq_part,bench_snoop_latency_cycles,8
iwq_part,bench_stop_lines_per_cycle,1
iwq_part,cell_area_um2,3903.88
iwq_part,core_area_um2,12947.6
iwq_part,die_area_um2,14009
iwq_part,excepted_endpoints,0
iwq_part,exceptions,2
iwq_part,hold_slack_ns,0.0046
iwq_part,period_ns,1.1765
iwq_part,power_mw,73.9507
iwq_part,setup_slack_ns,0.078232
iwq_part,synth_cells,20459
iwq_part,timed_endpoints,23804
iwq_part,wire_length_um,220312
iwq_part_b0,bench_pair_port_lines_per_cycle,0.5
iwq_part_b0,bench_port_lines_per_cycle,0.9995
iwq_part_b0,bench_snoop_latency_cycles,8
iwq_part_b0,bench_stop_lines_per_cycle,1
iwq_part_b0,cell_area_um2,3824.96
iwq_part_b0,core_area_um2,12947.6
iwq_part_b0,die_area_um2,14009
iwq_part_b0,eco_changed_pct,0.0918746
iwq_part_b0,excepted_endpoints,0
iwq_part_b0,exceptions,2
iwq_part_b0,hold_slack_ns,0.009593
iwq_part_b0,period_ns,1.1765
iwq_part_b0,power_mw,73.8663
iwq_part_b0,setup_slack_ns,0.172719
iwq_part_b0,synth_cells,20382
iwq_part_b0,timed_endpoints,23786
iwq_part_b0,wire_length_um,216951
iwq_part_c0,bench_pair_port_lines_per_cycle,0.5
iwq_part_c0,bench_port_lines_per_cycle,0.9995
iwq_part_c0,bench_record_reads_per_line,1
iwq_part_c0,bench_snoop_latency_cycles,8
iwq_part_c0,bench_stop_lines_per_cycle,1
iwq_part_c0,cell_area_um2,3839.79
iwq_part_c0,core_area_um2,12947.6
iwq_part_c0,die_area_um2,14009
iwq_part_c0,eco_changed_pct,0.613631
iwq_part_c0,excepted_endpoints,0
iwq_part_c0,exceptions,2
iwq_part_c0,hold_slack_ns,0.009588
iwq_part_c0,period_ns,1.1765
iwq_part_c0,power_mw,73.886
iwq_part_c0,setup_slack_ns,0.115158
iwq_part_c0,synth_cells,20368
iwq_part_c0,timed_endpoints,23786
iwq_part_c0,wire_length_um,217225
