rtl/ilv_pkg.sv
rtl/mbist_pkg.sv
rtl/reset_stage.sv
rtl/clock_gate.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_128x64_2p.sv
rtl/sram_256x32_1p.sv
rtl/cfg_decoder.sv
rtl/status_builder.sv
rtl/mbist_seq.sv
rtl/interleaver_top.sv
tests/unit/ctl/ICGx1_ASAP7_75t_R.sv
tests/unit/ctl/standin_partition.sv
tests/unit/ctl/standin_spine.sv
tests/unit/ctl/standin_preproc.sv
tests/unit/ctl/standin_table_reload.sv
tests/unit/ctl/top_ctl_tb.sv
