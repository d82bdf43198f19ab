name,figure,value
interleaver_partition,bench_hspa_half_cycles,350
interleaver_partition,bench_lte_half_cycles,399
interleaver_partition,bench_mbist_cycles,3678
interleaver_partition,bench_read_latency_cycles,3
interleaver_partition,cell_area_um2,8046.95
interleaver_partition,core_area_um2,19707.5
interleaver_partition,die_area_um2,20331.8
interleaver_partition,excepted_endpoints,128
interleaver_partition,exceptions,16
interleaver_partition,hold_slack_ns,0.000908
interleaver_partition,multicycles,19
interleaver_partition,period_ns,1
interleaver_partition,power_mw,66.4876
interleaver_partition,setup_slack_ns,0.000399
interleaver_partition,synth_cells,53117
interleaver_partition,timed_endpoints,41000
interleaver_partition,wire_length_um,418703
interleaver_top,bench_hspa_half_cycles,350
interleaver_top,bench_lte_half_cycles,399
interleaver_top,bench_mbist_cycles,3678
interleaver_top,bench_read_latency_cycles,3
interleaver_top,cell_area_um2,4094.08
interleaver_top,core_area_um2,116164
interleaver_top,die_area_um2,117762
interleaver_top,excepted_endpoints,576
interleaver_top,exceptions,16
interleaver_top,hold_slack_ns,0.00562
interleaver_top,multicycles,19
interleaver_top,period_ns,1
interleaver_top,power_mw,284.819
interleaver_top,setup_slack_ns,-0.03444
interleaver_top,synth_cells,25038
interleaver_top,timed_endpoints,26465
interleaver_top,wire_length_um,446081
