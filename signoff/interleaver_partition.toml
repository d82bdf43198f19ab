# Interleaver partition: hardened once, placed four times
include = "signoff/interleaver_partition.limits.toml"
design = "designs/interleaver_partition.json"
patience = 3

[files]
synth = "build/partition/1_synth.v"
odb = "build/partition/8_final.odb"
gds = "build/partition/8_final.gds"

# functional mode: collars on the functional path, scan off
[[mode]]
name = "func"
sdc = ["constraints/interleaver_partition.func.sdc"]

# memory test at speed: collars on the sequencer
[[mode]]
name = "mbist"
sdc = ["constraints/interleaver_partition.mbist.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/interleaver_partition.shift.sdc"]

# port budgets, derived in the budgets document from the top's floorplan
# An entry after "*" can only tighten it, so "*" allows the 30 ps min of the shared lane
# controls, and every other input's entry holds its min to 0.
[[timing.port]]
name = "*"
input_ns = [0.030, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_wr_*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "lane_rd_*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "grant*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "llr_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "lane_start"
input_ns = [0.030, 0.550]

[[timing.port]]
name = "lane_dir"
input_ns = [0.030, 0.550]

[[timing.port]]
name = "lane_block"
input_ns = [0.030, 0.550]

[[timing.port]]
name = "bcast*"
input_ns = [0.0, 0.620]

[[timing.port]]
name = "spine_done"
input_ns = [0.0, 0.620]

[[timing.port]]
name = "start_enable"
input_ns = [0.0, 0.620]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.620]

[[timing.port]]
name = "prm_*"
input_ns = [0.0, 0.720]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.720]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.720]

[[timing.port]]
name = "wr_req*"
output_ns = [0.0, 0.720]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.720]

[[timing.port]]
name = "banks_idle"
output_ns = [0.0, 0.720]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
