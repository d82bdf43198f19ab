# Top strip with the four partitions

top_DESIGN := interleaver_top

# every design source
top_RTL_FILES = $(filter-out $(RTL_MODELS),$(RTL_FILES))

# The partition enters synthesis as a black box. Its layout views come from
# the partition's abstract.
top_SYNTH_KEEP := spine spine_head_copy preproc mbist_seq cfg_decoder status_builder table_reload
top_SYNTH_KEEP_MIN_COST := 4000
top_SYNTH_BLACKBOXES := $(MACRO_NAMES) interleaver_partition

# The preprocessing unit's state machines keep their RTL encoding, and no
# register moves into its prime and row-pattern tables. Recoded or moved, 244
# of its registers had no partner in the RTL for the sign-off rtl check.
top_SYNTH_OPTIONS := -nofsm -nordff

# routing
top_MIN_ROUTING_LAYER := M2
top_MAX_ROUTING_LAYER := M7

# scan
top_SCAN_CHAINS := $(call package_constant,SCAN_CHAINS_TOP)
# The top's chains follow the partitions' chains on the scan ports.
top_SCAN_FIRST := $(shell echo $$(( $(call package_constant,PARTITIONS) * $(call package_constant,SCAN_CHAINS_PART) )))
# The west reset register samples the outside pin, so it never ends a chain
# in case the reset is judged as a crossing.
top_SYNC_FIRST := rst_n_west_reg

top_VIEWS = build/partition/abstract/interleaver_partition.lef \
  $(foreach c,$(ABSTRACT_CORNERS),build/partition/abstract/interleaver_partition_$(c).lib \
    build/partition/abstract/interleaver_partition_$(c).latency)

# The top's GDS takes in the partition's.
top_LAYOUTS := build/partition/8_final.gds
