rtl/ilv_pkg.sv
rtl/mbist_pkg.sv
rtl/agu_pkg.sv
rtl/reset_stage.sv
rtl/clock_gate.sv
rtl/models/fakeregfile_128x64.sv
rtl/sram_128x64_2p.sv
rtl/agu_params.sv
rtl/saturating_count.sv
rtl/xbar_slice.sv
rtl/bank_fifo.sv
rtl/bank.sv
rtl/lane_port.sv
rtl/interleaver_partition.sv
rtl/spine_queue.sv
rtl/spine_arbiter.sv
rtl/spine.sv
tests/unit/dp/ICGx1_ASAP7_75t_R.sv
tests/unit/dp/agu_lane.sv
tests/unit/dp/dp_tb.sv
