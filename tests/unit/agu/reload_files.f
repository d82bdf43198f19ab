rtl/ilv_pkg.sv
rtl/mbist_pkg.sv
rtl/agu_pkg.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_256x32_1p.sv
rtl/agu_mixed_add.sv
rtl/agu_row_pattern.sv
rtl/preproc_primes.sv
rtl/preproc_divide.sv
rtl/preproc.sv
rtl/table_reload.sv
tests/unit/agu/reload_tb.sv
