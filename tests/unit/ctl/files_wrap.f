rtl/ilv_pkg.sv
rtl/mbist_pkg.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_128x64_2p.sv
rtl/sram_256x32_1p.sv
rtl/clock_gate.sv
tests/unit/ctl/ICGx1_ASAP7_75t_R.sv
tests/unit/ctl/sram_wrapper_tb.sv
