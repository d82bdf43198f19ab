rtl/ilv_pkg.sv
rtl/mbist_pkg.sv
rtl/agu_pkg.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_256x32_1p.sv
rtl/agu_mixed_add.sv
rtl/agu_row_pattern.sv
rtl/agu_params.sv
rtl/agu_lane.sv
tests/unit/agu/agu_lane_tb.sv
