# Partition: hardened once, placed four times

partition_DESIGN := interleaver_partition

# Units kept as their own modules; smaller ones are flattened into them.
partition_SYNTH_KEEP := agu_lane xbar_slice bank_fifo bank lane_port
partition_SYNTH_KEEP_MIN_COST := 4000
partition_SYNTH_BLACKBOXES := $(MACRO_NAMES)

# routing
partition_MIN_ROUTING_LAYER := M2
partition_MAX_ROUTING_LAYER := M6

# scan
partition_SCAN_CHAINS := $(call package_constant,SCAN_CHAINS_PART)
partition_SCAN_FIRST := 0
partition_SYNC_FIRST :=

# The partition is built first and needs no views or layout of another level.
partition_VIEWS :=
partition_LAYOUTS :=
