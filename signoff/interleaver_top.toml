# Interleaver top: top strip with four hardened partitions
include = "signoff/interleaver_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/8_final.odb"
gds = "build/top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/interleaver_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/interleaver_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/interleaver_top.shift.sdc"]

# clock, reset and test controls, west edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# hardened partition, from its own run
[[macro]]
name = "interleaver_partition"
lef = "build/partition/abstract/interleaver_partition.lef"
gds = "build/partition/8_final.gds"
lib = { slow = "build/partition/abstract/interleaver_partition_slow.lib", typical = "build/partition/abstract/interleaver_partition_typical.lib", fast = "build/partition/abstract/interleaver_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[13]", "cfg_in_data[14]", "cfg_in_data[15]"]
reason = "payload values take bits 12 to 0, and the opcode fields of an input header use bits 1 and 0 only"
