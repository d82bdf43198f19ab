# Interleaver: RTL to GDS for the partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include flow/config.mk
include flow/partition.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk

LEVELS := partition top

# The flow times every mode at once, with no case analysis, so that shift
# paths get hold repair too. Sign-off reads one SDC a mode.
partition_SDC := constraints/interleaver_partition.flow.sdc
top_SDC := constraints/interleaver_top.flow.sdc

.PHONY: all synth-partition synth-top place-partition place-top route-partition route-top \
  final-partition final-top cells-partition cells-top abstracts handoff signoff ci ci-flow check-targets-partition check-targets-top FORCE

all: final-top

# unpacked Liberty for Yosys and ABC
$(LIB_BUILD)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

# stamp: digest of a list of files and settings
# Every stage depends on the stamp of its inputs, not on the inputs' dates. The
# stamp is rewritten only when the digest changes, so a file that is rebuilt
# or touched without a change in content rebuilds nothing after it.
# $(1) stamp, $(2) files, $(3) settings
define stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); echo '$(3)'; } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) changed"; fi
endef

# environment of every stage
# $(1) level, $(2) input, $(3) output
stage_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_IN=$(2) FLOW_OUT=$(3) \
  FLOW_DESIGN=$($(1)_DESIGN) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_SDC=$($(1)_SDC) \
  FLOW_SDC_MODES="$(foreach m,func mbist shift,constraints/$($(1)_DESIGN).$(m).sdc)" \
  FLOW_MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) FLOW_MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  FLOW_SCAN_CHAINS=$($(1)_SCAN_CHAINS) FLOW_SCAN_FIRST=$($(1)_SCAN_FIRST) FLOW_SYNC_FIRST="$($(1)_SYNC_FIRST)" \
  FLOW_MACRO_LEFS="$(MACRO_LEFS)" FLOW_MACRO_LIBS="$(MACRO_LIBS)" \
  FLOW_VIEWS="$($(1)_VIEWS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_CORNER=$(FLOW_CORNER)

# one physical stage
# $(1) level, $(2) stage, $(3) input, $(4) output, $(5) log name if not the stage's
run_stage = echo "$(2) of $(1), log in build/$(1)/logs/$(or $(5),$(2)).log" && \
  mkdir -p build/$(1)/logs build/$(1)/reports && \
  $(call stage_env,$(1),$(3),$(4)) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/$(2).tcl \
  > build/$(1)/logs/$(or $(5),$(2)).log 2>&1 || { tail -20 build/$(1)/logs/$(or $(5),$(2)).log; exit 1; }

define level_rules

# synthesis
build/$(1)/stamps/synth.md5: FORCE | $$(SYNTH_LIBS)
	$$(call stamp,$$@,$$($(1)_RTL_FILES) $$(SYNTH_LIBS) flow/synth.tcl flow/config.mk flow/$(1).mk,\
	  $$($(1)_DESIGN) $$($(1)_SYNTH_KEEP) $$($(1)_SYNTH_KEEP_MIN_COST) $$(SYNTH_VT) $$(DONT_USE_CELLS) $$(CLOCK_PERIOD_PS))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.md5
	@echo "synthesis of $(1), log in build/$(1)/logs/synth.log"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@SYNTH_TOP=$$($(1)_DESIGN) FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_OUT=$$@ THREADS=$(THREADS) \
	  SYNTH_RTL="$$($(1)_RTL_FILES)" SYNTH_KEEP="$$($(1)_SYNTH_KEEP)" \
	  SYNTH_KEEP_MIN_COST=$$($(1)_SYNTH_KEEP_MIN_COST) SYNTH_BLACKBOXES="$$($(1)_SYNTH_BLACKBOXES)" \
	  SYNTH_OPTIONS="$$($(1)_SYNTH_OPTIONS)" \
	  SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_DFF_LIB=$$(SYNTH_DFF_LIB) SYNTH_CLOCK_GATE=$$(SYNTH_CLOCK_GATE) \
	  MACRO_NAMES="$$(MACRO_NAMES)" MACRO_LIBS="$$(MACRO_LIBS)" DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
	  CLOCK_PERIOD_PS=$$(CLOCK_PERIOD_PS) \
	  $$(YOSYS) -c flow/synth.tcl -l build/$(1)/logs/synth.log > /dev/null \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	$$(PYTHON) flow/synth_summary.py $$@ --top $$($(1)_DESIGN) | tee build/$(1)/reports/synth_summary.txt

synth-$(1): build/$(1)/1_synth.v

# floorplan, with the scan swap
build/$(1)/stamps/floorplan.md5: FORCE | build/$(1)/1_synth.v $$($(1)_VIEWS)
	$$(call stamp,$$@,build/$(1)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
	  flow/$(1)_floorplan.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS),\
	  $$($(1)_MIN_ROUTING_LAYER) $$($(1)_MAX_ROUTING_LAYER))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.md5
	@$$(call run_stage,$(1),floorplan,build/$(1)/1_synth.v,$$@)

# power grid
build/$(1)/stamps/pdn.md5: FORCE | build/$(1)/2_floorplan.odb
	$$(call stamp,$$@,build/$(1)/2_floorplan.odb flow/scripts/pdn.tcl $$(FLOW_HELPERS) $$($(1)_VIEWS))

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn.md5
	@$$(call run_stage,$(1),pdn,build/$(1)/2_floorplan.odb,$$@)

# placement, with the scan stitch
build/$(1)/stamps/place.md5: FORCE | build/$(1)/3_pdn.odb
	$$(call stamp,$$@,build/$(1)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	  flow/$(1)_floorplan.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS),$$($(1)_SCAN_CHAINS) $$($(1)_SCAN_FIRST) $$($(1)_SYNC_FIRST))

build/$(1)/4_place.odb: build/$(1)/stamps/place.md5
	@$$(call run_stage,$(1),place,build/$(1)/3_pdn.odb,$$@)

place-$(1): build/$(1)/4_place.odb

# clock tree
build/$(1)/stamps/cts.md5: FORCE | build/$(1)/4_place.odb
	$$(call stamp,$$@,build/$(1)/4_place.odb flow/scripts/cts.tcl $$(wildcard flow/$(1)_clock.tcl) $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS))

build/$(1)/5_cts.odb: build/$(1)/stamps/cts.md5
	@$$(call run_stage,$(1),cts,build/$(1)/4_place.odb,$$@)

# global route
build/$(1)/stamps/grt.md5: FORCE | build/$(1)/5_cts.odb
	$$(call stamp,$$@,build/$(1)/5_cts.odb flow/scripts/grt.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS))

build/$(1)/6_grt.odb: build/$(1)/stamps/grt.md5
	@$$(call run_stage,$(1),grt,build/$(1)/5_cts.odb,$$@)

# detailed route
build/$(1)/stamps/route.md5: FORCE | build/$(1)/6_grt.odb
	$$(call stamp,$$@,build/$(1)/6_grt.odb flow/scripts/route.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS))

build/$(1)/7_route.odb: build/$(1)/stamps/route.md5
	@$$(call run_stage,$(1),route,build/$(1)/6_grt.odb,$$@)

route-$(1): build/$(1)/7_route.odb

# repair against the extracted wires, and reroute of what it touched
build/$(1)/stamps/eco.md5: FORCE | $$($(1)_ECO_SOURCE)
	$$(call stamp,$$@,$$($(1)_ECO_SOURCE) flow/scripts/eco.tcl $$(wildcard flow/$(1)_eco.tcl) flow/extract_spef.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS))

build/$(1)/7_eco.odb: build/$(1)/stamps/eco.md5
	@$$(call run_stage,$(1),eco,$$($(1)_ECO_SOURCE),$$@)

# fill, final netlist, DEF and GDS
build/$(1)/stamps/finish.md5: FORCE | build/$(1)/7_eco.odb $$($(1)_LAYOUTS)
	$$(call stamp,$$@,build/$(1)/7_eco.odb flow/scripts/finish.tcl $$($(1)_SDC) $$(FLOW_HELPERS) $$($(1)_VIEWS) $$($(1)_LAYOUTS))

build/$(1)/8_final.odb: build/$(1)/stamps/finish.md5
	@$$(call run_stage,$(1),finish,build/$(1)/7_eco.odb,$$@)

build/$(1)/8_final.gds build/$(1)/8_final.def build/$(1)/final.v: build/$(1)/8_final.odb
	@test -s $$@ || { echo "$$@ was not written by the finishing stage"; exit 1; }

final-$(1): build/$(1)/8_final.odb build/$(1)/8_final.gds build/$(1)/8_final.def build/$(1)/final.v

# routed cells by kind
build/$(1)/reports/final_cells.txt: build/$(1)/8_final.odb flow/report_cells.tcl
	FLOW_IN=$$< FLOW_OUT=$$@ $$(OPENROAD) -exit -no_init flow/report_cells.tcl > build/$(1)/logs/report_cells.log 2>&1

cells-$(1): build/$(1)/reports/final_cells.txt

# floorplan and scan targets
check-targets-$(1):
	$$(PYTHON) flow/check_targets.py --level $(1) --build build/$(1)

endef

# The ECO starts from the route at both levels. The top's clock regrouping
# (build/top/7_skew.odb) stays a stage of its own outside that path: on the routes of
# runs/top_skid.rst and runs/top_tap_cluster.rst it took the extracted setup from -48.4
# to -48.6 ps and from -36.1 to -57.0 ps, although its estimates gained.
partition_ECO_SOURCE := build/partition/7_route.odb
top_ECO_SOURCE := build/top/7_route.odb

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# clock regrouping of the routed top
build/top/stamps/skew.md5: FORCE | build/top/7_route.odb
	$(call stamp,$@,build/top/7_route.odb flow/top_skew.tcl flow/extract_spef.tcl $(top_SDC) $(FLOW_HELPERS) $(top_VIEWS))

build/top/7_skew.odb: build/top/stamps/skew.md5
	@echo "skew of top, log in build/top/logs/skew.log" && mkdir -p build/top/logs build/top/reports && \
	  $(call stage_env,top,build/top/7_route.odb,$@) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/top_skew.tcl \
	  > build/top/logs/skew.log 2>&1 || { tail -20 build/top/logs/skew.log; exit 1; }

# partition abstract: LEF, and Liberty written in one session a corner
# The views come from the finished partition. PARTITION_ABSTRACT_SOURCE=5_cts or 4_place
# writes them from the partition after its tree or its placement instead, so that the
# top can start before the partition is routed. Such views have estimated wires, and
# those of the placed partition an ideal clock.
PARTITION_ABSTRACT_SOURCE ?= 8_final
ifeq ($(filter 8_final 5_cts 4_place,$(PARTITION_ABSTRACT_SOURCE)),)
$(error PARTITION_ABSTRACT_SOURCE must be 8_final, 5_cts or 4_place, not $(PARTITION_ABSTRACT_SOURCE))
endif
abstract_source := build/partition/$(PARTITION_ABSTRACT_SOURCE).odb

build/partition/stamps/abstract.md5: FORCE | $(abstract_source)
	$(call stamp,$@,$(abstract_source) flow/scripts/abstract.tcl $(partition_SDC) $(FLOW_HELPERS),\
	  $(PARTITION_ABSTRACT_SOURCE))

build/partition/abstract/interleaver_partition.lef: build/partition/stamps/abstract.md5
	mkdir -p $(@D)
	@$(call run_stage,partition,abstract,$(abstract_source),$@,abstract_lef)

# The abstract stage takes the corner by its Liberty tag (SS, TT, FF).
build/partition/abstract/interleaver_partition_%.lib: FLOW_CORNER = $(corner_tag_$*)
build/partition/abstract/interleaver_partition_%.lib: build/partition/stamps/abstract.md5
	mkdir -p $(@D)
	@$(call run_stage,partition,abstract,$(abstract_source),$@,abstract_$*)

# the partition's mean register latency, written beside each Liberty view
build/partition/abstract/interleaver_partition_%.latency: build/partition/abstract/interleaver_partition_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

abstracts: $(top_VIEWS)

# CI: the partition through placement, its constraints and supplies, then its
# floorplan and scan targets
ci-flow: build/partition/4_place.odb
	@$(call run_stage,partition,check_constraints,build/partition/4_place.odb,none)
	$(PYTHON) flow/check_targets.py --level partition --build build/partition --odb build/partition/4_place.odb

# CI on every landing: the model's checks, sign-off's lock, design, bench and
# mutant checks, the partition through placement with its constraint and target
# checks, and the early constraint checks of both levels. Each sign-off run gets
# its own folder, since a run empties the one it writes.
ci: ci-flow synth-top
	$(PYTHON) -m model check
	$(SIGNOFF) run signoff/interleaver_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-partition-function
	$(SIGNOFF) run signoff/interleaver_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function
	$(SIGNOFF) run signoff/interleaver_partition.toml --early build/partition/4_place.odb --out build/signoff/ci-partition-early
	$(SIGNOFF) run signoff/interleaver_top.toml --early build/top/1_synth.v --out build/signoff/ci-top-early

# every level to GDS, then sign-off and the project's own checks. Every step runs, and
# the target fails at the end if any of them failed.
signoff: final-partition abstracts final-top
	status=0; \
	$(SIGNOFF) run signoff/interleaver_partition.toml --out build/signoff/partition || status=1; \
	$(SIGNOFF) run signoff/interleaver_top.toml --out build/signoff/top || status=1; \
	$(PYTHON) flow/check_targets.py --level partition --build build/partition || status=1; \
	$(PYTHON) flow/check_targets.py --level top --build build/top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

FORCE:
