# PARTITION FLOW
# ORFS stages in build/flow/partition, each group of stages behind a content stamp.
PARTITION_CONFIG := $(ROOT)/flow/precoder_partition/config.mk
PARTITION_WORK ?= $(BUILD)/flow/partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/precoder_partition/base
PARTITION_REPORTS := $(PARTITION_WORK)/reports/asap7/precoder_partition/base
PARTITION_LOGS := $(PARTITION_WORK)/logs/asap7/precoder_partition/base
GP_ODB := $(PARTITION_RESULTS)/3_3_place_gp.odb
DETAILED_ODB := $(PARTITION_RESULTS)/3_5_place_dp.odb
PLACED_ODB := $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
PARTITION_FINAL := $(PARTITION_RESULTS)/6_final

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
  WORK_HOME=$(PARTITION_WORK) LANES=$(LANES) NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)'

SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.v rtl/partition/*.v)) \
  constraints/precoder_partition_func.sdc flow/precoder_partition/synth.mk
PLACE_INPUTS := $(PARTITION_CONFIG) flow/precoder_partition/floorplan.tcl flow/precoder_partition/macros.tcl \
  flow/precoder_partition/pin_positions.tcl flow/precoder_partition/pdn.tcl flow/precoder_partition/pdn_check.tcl \
  flow/precoder_partition/place_report.tcl scripts/scan_replace.tcl scripts/scan_stitch.tcl
CTS_INPUTS := flow/precoder_partition/cts_pre.tcl flow/precoder_partition/cts_post.tcl
ROUTE_INPUTS := $(wildcard flow/precoder_partition/route_*.tcl)
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(DONT_USE) $(LANES))
PLACE_HASH := $(call hash,$(PLACE_INPUTS),$(SYNTH_HASH))
CTS_HASH := $(call hash,$(CTS_INPUTS),$(PLACE_HASH))
ROUTE_HASH := $(call hash,$(ROUTE_INPUTS),$(CTS_HASH))
SYNTH_STAMP := $(PARTITION_WORK)/stamps/synth-$(SYNTH_HASH)
GP_STAMP := $(PARTITION_WORK)/stamps/gp-$(PLACE_HASH)
DP_STAMP := $(PARTITION_WORK)/stamps/dp-$(PLACE_HASH)
PLACE_STAMP := $(PARTITION_WORK)/stamps/place-$(PLACE_HASH)
CTS_STAMP := $(PARTITION_WORK)/stamps/cts-$(CTS_HASH)
GRT_STAMP := $(PARTITION_WORK)/stamps/grt-$(ROUTE_HASH)
ROUTE_STAMP := $(PARTITION_WORK)/stamps/route-$(ROUTE_HASH)
# Slew and capacitance in percent, hold and setup in ps. Sign-off read the partition's slews and hold
# exactly as the flow's extraction does (run s6: 0.3249 ns and -2.7 ps in both), so the margins are small.
PARTITION_FIX_MARGINS := slew 5 cap 5 hold 3 setup 10
FIX_HASH := $(call hash,$(FIX_SCRIPTS),$(ROUTE_HASH) $(PARTITION_FIX_MARGINS) $(FIX_RECHECK))
FIX_STAMP := $(PARTITION_WORK)/stamps/fix-$(FIX_HASH)

.PHONY: synth gp place partition check-floorplan

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(dir $@)
	rm -f $(PARTITION_WORK)/stamps/*
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# Global placement is what CI checks. Detailed placement and timing repair follow for the full flow.
gp: $(GP_STAMP)

$(GP_STAMP): | $(SYNTH_STAMP)
	rm -f $(PARTITION_WORK)/stamps/gp-* $(PARTITION_WORK)/stamps/dp-* \
	  $(PARTITION_WORK)/stamps/place-* $(PARTITION_WORK)/stamps/route-*
	$(ORFS) do-floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(DP_STAMP): | $(GP_STAMP)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The clock tree starts from 3_place.odb, so the repaired placement takes its place.
place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(DP_STAMP)
	$(ORFS) do-3_6_place_repair_timing
	cp $(PLACED_ODB) $(PARTITION_RESULTS)/3_place.odb
	touch $@

partition: $(FIX_STAMP)

# Tree, global routing and detailed routing with the finish stand behind stamps of their own, so that a
# stopped run goes on from the last stage it finished.
$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(PARTITION_WORK)/stamps/cts-* $(PARTITION_WORK)/stamps/grt-* $(PARTITION_WORK)/stamps/route-*
	$(ORFS) do-cts
	touch $@

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(PARTITION_WORK)/stamps/grt-* $(PARTITION_WORK)/stamps/route-*
	$(ORFS) do-5_1_grt
	touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# The fix stage starts from the routed database (5_route.odb) and writes the final one again.
$(FIX_STAMP): | $(ROUTE_STAMP)
	rm -f $(PARTITION_WORK)/stamps/fix-*
	$(call fix_stage,$(ORFS),$(PARTITION_LOGS),$(PARTITION_RESULTS),$(PARTITION_FIX_MARGINS))
	touch $@

check-floorplan: $(GP_STAMP)
	CHECK_ODB=$(GP_ODB) CHECK_CONFIG=$(PARTITION_CONFIG) \
	  openroad -no_init -exit -threads $(CORES) scripts/check_floorplan.tcl

# PARTITION VIEWS
# One session a corner, because with several corners loaded the fast view gets the slow delays.
# The views come from the routed database and its extracted parasitics; GDS and netlist are copied beside them.
PARTITION_VIEWS ?= $(BUILD)/flow/views
VIEWS_STAMP := $(PARTITION_VIEWS)/stamp-$(call hash,scripts/partition_views.tcl constraints/precoder_partition_func.sdc,$(FIX_HASH))

.PHONY: views
views: $(VIEWS_STAMP)

# $(call write_views,final results without suffix,views folder): the ECO's views are written the same way.
define write_views
rm -rf $(2) && mkdir -p $(2)
for corner in slow typical fast; do \
  PRC_VIEWS=1 VIEW_CORNER=$$corner VIEW_ODB=$(1).odb VIEW_SPEF=$(1).spef \
    VIEW_DIR=$(2) VIEW_SDC=constraints/precoder_partition_func.sdc \
    openroad -no_init -exit -threads $(CORES) scripts/partition_views.tcl \
    > $(2)/$$corner.log 2>&1 || { tail -20 $(2)/$$corner.log; exit 1; }; \
done
cp $(1).gds $(2)/precoder_partition.gds
cp $(1).v $(2)/precoder_partition.v
cp $(1).spef $(2)/precoder_partition.spef
endef

$(VIEWS_STAMP): | $(FIX_STAMP)
	$(call write_views,$(PARTITION_FINAL),$(PARTITION_VIEWS))
	touch $@

# EARLY VIEWS
# Before the partition is routed, the top's early check reads views from its global placement.
EARLY_VIEWS := $(BUILD)/flow/views_early
EARLY_VIEWS_STAMP := $(EARLY_VIEWS)/stamp-$(call hash,scripts/partition_views.tcl constraints/precoder_partition_func.sdc,$(PLACE_HASH))

.PHONY: views-early
views-early: $(EARLY_VIEWS_STAMP)

$(EARLY_VIEWS_STAMP): | $(GP_STAMP)
	rm -rf $(EARLY_VIEWS) && mkdir -p $(EARLY_VIEWS)
	for corner in slow typical fast; do \
	  PRC_VIEWS=1 VIEW_CORNER=$$corner VIEW_ODB=$(GP_ODB) VIEW_DIR=$(EARLY_VIEWS) \
	    VIEW_SDC=constraints/precoder_partition_func.sdc \
	    openroad -no_init -exit -threads $(CORES) scripts/partition_views.tcl \
	    > $(EARLY_VIEWS)/$$corner.log 2>&1 || { tail -20 $(EARLY_VIEWS)/$$corner.log; exit 1; }; \
	done
	touch $@
