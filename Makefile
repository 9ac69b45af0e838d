SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
CORES ?= 4
LANES ?= 1

PARTITION_CONFIG := $(ROOT)/flow/precoder_partition/config.mk
PARTITION_WORK := $(BUILD)/flow/lanes$(LANES)
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/precoder_partition/base
PARTITION_REPORTS := $(PARTITION_WORK)/reports/asap7/precoder_partition/base
PARTITION_LOGS := $(PARTITION_WORK)/logs/asap7/precoder_partition/base
PLACED_ODB := $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
DETAILED_ODB := $(PARTITION_RESULTS)/3_5_place_dp.odb

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the scan swap has an SDFH for every flop.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line with the platform's own entries.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
  WORK_HOME=$(PARTITION_WORK) LANES=$(LANES) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'

# CONTENT STAMPS
# Each stage is redone when the content of its inputs changes, whatever the files' dates.
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.v rtl/partition/*.v)) \
  constraints/precoder_partition_func.sdc flow/precoder_partition/synth.mk
PLACE_INPUTS := $(PARTITION_CONFIG) $(sort $(wildcard flow/precoder_partition/*.tcl)) \
  scripts/scan_replace.tcl scripts/scan_stitch.tcl
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(DONT_USE) $(LANES))
SYNTH_STAMP := $(PARTITION_WORK)/stamps/synth-$(SYNTH_HASH)
DP_STAMP := $(PARTITION_WORK)/stamps/dp-$(call hash,$(PLACE_INPUTS),$(SYNTH_HASH))
PLACE_STAMP := $(PARTITION_WORK)/stamps/place-$(call hash,$(PLACE_INPUTS),$(SYNTH_HASH))

.PHONY: top-synth early-top synth place partition views unit bench bench-partition mutants early check-floorplan top-place ci

# PARTITION
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(dir $@)
	rm -f $(PARTITION_WORK)/stamps/synth-* $(PARTITION_WORK)/stamps/place-*
	$(ORFS) clean_synth
	$(ORFS) synth
	grep -A40 "=== design hierarchy ===" $(PARTITION_REPORTS)/synth_stat.txt | grep -m1 -i "cells" || true
	grep -m1 -i "chip area" $(PARTITION_REPORTS)/synth_stat.txt || true
	touch $@

place: $(PLACE_STAMP)

# Detailed placement without timing repair is what CI checks; timing repair follows for the records.
$(DP_STAMP): | $(SYNTH_STAMP)
	rm -f $(PARTITION_WORK)/stamps/dp-* $(PARTITION_WORK)/stamps/place-*
	$(ORFS) do-floorplan
	$(ORFS) do-place
	touch $@

$(PLACE_STAMP): | $(DP_STAMP)
	rm -f $(PARTITION_WORK)/stamps/place-*
	$(ORFS) do-3_6_place_repair_timing
	touch $@

partition: $(PLACE_STAMP)
	$(ORFS) do-cts do-route do-finish

check-floorplan: $(DP_STAMP)
	CHECK_ODB=$(DETAILED_ODB) CHECK_CONFIG=$(PARTITION_CONFIG) \
	  openroad -no_init -exit -threads $(CORES) scripts/check_floorplan.tcl

# TESTS
unit:
	status=0; \
	for dir in tests/unit/*/; do \
	  echo "== $$dir"; \
	  if [ -x $$dir/run.sh ]; then $$dir/run.sh || status=1; else echo "no run.sh in $$dir"; status=1; fi; \
	done; \
	exit $$status

bench:
	signoff run signoff/precoder_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-partition:
	signoff run signoff/precoder_partition.toml --only lock,design,bench --out build/signoff/bench_partition

mutants:
	signoff run signoff/precoder_top.toml --only mutants --out build/signoff/mutants_top

# EARLY CHECKS
# The partition is judged on its placed database, the top on its own placed database with the
# partition views that exist by then.
early: $(DP_STAMP)
	signoff run signoff/precoder_partition.toml --early $(DETAILED_ODB) --out build/signoff/early_partition

# PARTITION VIEWS
# One session a corner, because with several corners loaded the fast view gets the slow delays.
VIEW_SOURCE ?= $(DETAILED_ODB)
views: $(DP_STAMP)
	for corner in slow typical fast; do \
	  PRC_VIEWS=1 VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_SOURCE) VIEW_DIR=$(BUILD)/flow/views \
	    VIEW_SDC=constraints/precoder_partition_func.sdc \
	    openroad -no_init -exit -threads $(CORES) scripts/partition_views.tcl; \
	done

# TOP
TOP_WORK := $(BUILD)/topflow/work
TOP_VIEWS ?= $(BUILD)/flow/views
TOP_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/precoder_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(CORES) PARTITION_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(DONT_USE)'

top-place:
	$(TOP_FLOW) place_repair_timing
	TOP_ODB=$(TOP_WORK)/results/asap7/precoder_top/base/3_6_place_repair_timing.odb \
	  TOP_IMAGE=$(BUILD)/topflow/precoder_top_floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/top_floorplan_image.tcl

top-synth:
	$(TOP_FLOW) synth

early-top: views top-synth
	signoff run signoff/precoder_top.toml --early $(TOP_WORK)/results/asap7/precoder_top/base/1_2_yosys.v \
	  --out build/signoff/early_top

# CI
ci: unit
	signoff run signoff/precoder_top.toml --only lock,design,bench --out build/signoff/ci_bench_top
	signoff run signoff/precoder_partition.toml --only lock,design,bench --out build/signoff/ci_bench_partition
	$(MAKE) --no-print-directory mutants check-floorplan early early-top
