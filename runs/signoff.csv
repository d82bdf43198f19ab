name,figure,value
interleaver_partition,bench_hspa_half_cycles,342
interleaver_partition,bench_lte_half_cycles,396
interleaver_partition,bench_mbist_cycles,3677
interleaver_partition,bench_read_latency_cycles,3
interleaver_partition,cell_area_um2,7922.07
interleaver_partition,core_area_um2,19707.5
interleaver_partition,die_area_um2,20331.8
interleaver_partition,excepted_endpoints,128
interleaver_partition,exceptions,16
interleaver_partition,hold_slack_ns,0.002697
interleaver_partition,multicycles,19
interleaver_partition,period_ns,1
interleaver_partition,power_mw,65.5031
interleaver_partition,setup_slack_ns,0.00634
interleaver_partition,synth_cells,52801
interleaver_partition,timed_endpoints,41000
interleaver_partition,wire_length_um,412985
interleaver_top,bench_hspa_half_cycles,342
interleaver_top,bench_lte_half_cycles,396
interleaver_top,bench_mbist_cycles,3677
interleaver_top,bench_read_latency_cycles,3
interleaver_top,cell_area_um2,4076.15
interleaver_top,core_area_um2,116164
interleaver_top,die_area_um2,117762
interleaver_top,excepted_endpoints,568
interleaver_top,exceptions,16
interleaver_top,hold_slack_ns,-0.004611
interleaver_top,multicycles,19
interleaver_top,period_ns,1
interleaver_top,power_mw,279.993
interleaver_top,setup_slack_ns,-0.033131
interleaver_top,synth_cells,24839
interleaver_top,timed_endpoints,25694
interleaver_top,wire_length_um,451020
