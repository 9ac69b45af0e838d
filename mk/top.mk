# TOP FLOW
# ORFS stages in build/flow/top, with the partition views of PARTITION_VIEWS.
TOP_CONFIG := $(ROOT)/flow/precoder_top/config.mk
TOP_WORK ?= $(BUILD)/flow/top
TOP_VIEWS ?= $(PARTITION_VIEWS)
TOP_RESULTS := $(TOP_WORK)/results/asap7/precoder_top/base
TOP_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(CORES) PARTITION_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(DONT_USE)'

TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) constraints/precoder_top_func.sdc $(TOP_CONFIG)
TOP_PLACE_INPUTS := $(sort $(wildcard flow/precoder_top/*.tcl)) \
  scripts/scan_replace.tcl scripts/scan_stitch.tcl
# The top's placement and routing are redone when the partition's abstract (its LEF) changes. Its fix
# stage is redone when the partition's timing views or GDS change: it times the routed top with the
# views as they are, repairs, and merges the partition's GDS again. A timing change inside the partition
# (its fix stage, run pfix3: 43 cells, arcs within 0.25 ps) so reaches the top without new placement.
# A top built from nothing reads the new views from its synthesis on, so its result can differ from one
# that was built before the views changed; runs/ records which one was signed off.
TOP_LEF := $(TOP_VIEWS)/precoder_partition.lef
TOP_TIMING_VIEWS := $(foreach corner,slow typical fast,$(TOP_VIEWS)/precoder_partition_$(corner).lib) \
  $(TOP_VIEWS)/precoder_partition.gds
TOP_SYNTH_HASH := $(call hash,$(TOP_SYNTH_INPUTS) $(wildcard $(TOP_LEF)),$(DONT_USE) $(words $(wildcard $(TOP_LEF))))
TOP_PLACE_HASH := $(call hash,$(TOP_PLACE_INPUTS),$(TOP_SYNTH_HASH))
TOP_SYNTH_STAMP := $(TOP_WORK)/stamps/synth-$(TOP_SYNTH_HASH)
TOP_PLACE_STAMP := $(TOP_WORK)/stamps/place-$(TOP_PLACE_HASH)
TOP_CTS_STAMP := $(TOP_WORK)/stamps/cts-$(TOP_PLACE_HASH)
TOP_GRT_STAMP := $(TOP_WORK)/stamps/grt-$(TOP_PLACE_HASH)
TOP_ROUTE_STAMP := $(TOP_WORK)/stamps/route-$(TOP_PLACE_HASH)
# The fix stage follows the routed top, so a change to its scripts or margins redoes only that stage.
# Slew and capacitance in percent, hold and setup in ps. Run f2 repaired the top with these slew and
# capacitance margins to no miss on its extraction; its hold of +1.2 ps was too thin against sign-off.
TOP_FIX_MARGINS := slew 20 cap 20 hold 8 setup 10
# The router's session for the changed nets holds only the wires within 5 um of their guides (on the
# whole top its first two passes took 12 of 25 minutes for 81 nets), and stops after its sixth pass:
# the later stubborn-tile passes took 4 to 5 minutes each on markers against blockages that it cannot
# clear, and the next recheck round finds what is left.
TOP_FIX_ROUTE := ROUTE_WINDOW=5 ROUTE_ARGS='-droute_end_iter 5'
TOP_FIX_STAMP := $(TOP_WORK)/stamps/fix-$(call hash,$(FIX_SCRIPTS) $(wildcard $(TOP_TIMING_VIEWS)),\
  $(TOP_PLACE_HASH) $(TOP_FIX_MARGINS) $(TOP_FIX_ROUTE) $(FIX_RECHECK) $(words $(wildcard $(TOP_TIMING_VIEWS))))
TOP_LOGS := $(TOP_WORK)/logs/asap7/precoder_top/base
# SETUP RECOVERY
# First on the fixed top, setup is repaired with the core inputs' hold floor at 25 ps
# (scripts/setup_recovery.tcl), the same floor as the flow SDC's. The SDC's earlier floor of 50 ps at
# both corners made BUFx2 chains that SS setup could not carry (run m3: -111.9 ps; on a copy of its fixed
# top this step read +6.6 ps setup and +9.0 ps hold, floor included).
TOP_RECOVERY_SETTINGS := RECOVERY_FLOOR=-25 RECOVERY_SLEW_MARGIN=20 RECOVERY_SETUP_MARGIN=5 RECOVERY_HOLD_MARGIN=8
# CLOCK SINKS
# Then registers whose clock pin is over CLOCK_SINK_SLEW ps at the typical corner get a buffer of their
# own halfway from their net's driver (scripts/clock_sinks.tcl): 80% of the specification's 60 ps.
TOP_SINK_SETTINGS := CLOCK_SINK_SLEW=48 CLOCK_SINK_BUFFER=BUFx4_ASAP7_75t_SL
# CLOCK TRIM
# Last of the edits, so that it judges the tree as the others left it, port registers over 45 ps after the
# port registers' mean at SS are followed up their clock path, and a tree net there whose load reads over
# 150 ps of slew gets a buffer halfway to its slow loads (scripts/clock_trim.tcl): run m5's latest port
# register sat 62.7 ps after the mean at SS, 65.0 at FF, behind a BUFx8 net 125 um long with 205 ps at its
# far leaves (45 ps leaves 17 ps of the 62.5). In run m7 the trim ran before the clock sinks, whose
# buffers then made the two latest port registers (70.4 ps).
TOP_TRIM_SETTINGS := CLOCK_TRIM_LATE=45 CLOCK_TRIM_SLEW=150 CLOCK_TRIM_BUFFER=BUFx12f_ASAP7_75t_SL
# RECHECK ROUNDS
# Its rounds also judge the nets of the fix stage and its rounds (5_clk_prior_nets.txt), since a fix
# stage can end its eight rounds with markers left (run m3: 177, 58, 34, 33 markers in its first four).
# Eight rounds, as the rounds still brought markers down after the third (run m5: 44, 17, 10; run m7: 50,
# 20, 10, 13, 6, 7 in six, with the sixth round's routing left unchecked). The pair round of mk/common.mk
# is left out here: in m5 it made 19 markers of 6, since the top's markers were shorts and spacing
# against held nets, not one marker handed between two pins of a cell as in the ECO.
SINK_RECHECK_ROUNDS := 1 2 3 4 5 6 7 8
# A marker on the place of an earlier round's blockage gets a second blockage SINK_BLOCKAGE_GROW nm larger
# all round (scripts/grow_blockages.py). In run m7 the end-of-line marker between _18954_ and net10054 at
# (508.0, 179.7) um came back in rounds 4, 5 and 6 and stood at sign-off: each time the net routed again
# kept clear of the 10 nm blockage only, and the router of the changed nets does not judge end-of-line
# rules against the held wires. 40 nm is about one M2 track.
SINK_BLOCKAGE_GROW := 40
TOP_SINK_STAMP := $(TOP_WORK)/stamps/sinks-$(call hash,scripts/clock_trim.tcl scripts/extract_fill.tcl scripts/setup_recovery.tcl \
  scripts/clock_sinks.tcl scripts/stage_edits.tcl scripts/grow_blockages.py,\
  $(notdir $(TOP_FIX_STAMP)) $(TOP_TRIM_SETTINGS) $(TOP_RECOVERY_SETTINGS) $(TOP_SINK_SETTINGS) $(SINK_RECHECK_ROUNDS) \
  $(SINK_BLOCKAGE_GROW))
# LAST ROUNDS
# A stage of its own continues the rounds on the post-fix stage's result, under the same stem, when that
# stage ended with markers: in run m8 its eight rounds read 50, 25, 17, 24, 13, 8, 5 and 6
# markers, at two places that came back round after round, and sign-off found them. The stage's
# own database lets the rounds go on without the edits again.
LAST_RECHECK_ROUNDS := 9 10 11 12 13 14
TOP_LAST_STAMP := $(TOP_WORK)/stamps/last-$(call hash,,$(notdir $(TOP_SINK_STAMP)) $(LAST_RECHECK_ROUNDS))
sink_rounds := $(SINK_RECHECK_ROUNDS) $(LAST_RECHECK_ROUNDS)
# ROUTE REPAIR
# When the last rounds end with markers, the flow's router repairs the whole top with every wire as a
# regular wire (scripts/route_repair.tcl), after the last round's nets lose their wires: in run m9 the
# rounds handed one M2 corner-spacing marker between _14454_ and net9470 from round 10 to 14, since their
# router does not judge that rule against held wires.
# The router's first two passes route only the nets without wires (its third did too in run m10), and
# the stage ends after them: the checks of m9's top by the router read 428 markers that sign-off does not
# judge (metal spacing on M1 to M6, 1 short), and its later passes would move the wires around them.
# A pin without access point (DRT-1231) brings another attempt with that pin's net unrouted as well,
# up to REPAIR_ATTEMPTS.
TOP_REPAIR_SETTINGS := REPAIR_END_ITERATION=1
REPAIR_ATTEMPTS := 1 2 3 4
TOP_REPAIR_STAMP := $(TOP_WORK)/stamps/repair-$(call hash,scripts/route_repair.tcl,$(notdir $(TOP_LAST_STAMP)) \
  $(TOP_REPAIR_SETTINGS) $(REPAIR_ATTEMPTS))
# The top's flow ends with the route repair stage.
TOP_FINAL_STAMP := $(TOP_REPAIR_STAMP)
sink_lists = 5_clk_prior_nets.txt 5_rec_nets.txt 5_clk_nets.txt 5_trm_nets.txt $(foreach round,$(wordlist 2,$(1),$(sink_rounds)),5_clk_r$(shell expr $(round) - 1)_nets.txt)
sink_blockages = 5_clk_prior_blockages.txt $(foreach round,$(wordlist 2,$(1),$(sink_rounds)),5_clk_r$(shell expr $(round) - 1)_blockages.txt)
# $(call sink_rounds_of,round numbers): the recheck rounds given, each with its blockages grown
sink_rounds_of = $(foreach round,$(1),$(call fix_recheck,$(TOP_FLOW),$(TOP_LOGS),$(TOP_RESULTS),5_clk_r$(round),$(call sink_lists,$(round)),$(call sink_blockages,$(round)),$(TOP_FIX_ROUTE),$(call sink_grow,5_clk_r$(round),$(call sink_blockages,$(round))))$(newline)	)
# $(call sink_grow,stem,earlier blockage files): the command that grows the round's repeated blockages
sink_grow = python3 $(ROOT)/scripts/grow_blockages.py $(TOP_RESULTS) $(1) $(SINK_BLOCKAGE_GROW) $(2)

.PHONY: top-synth top-place top

top-synth: $(TOP_SYNTH_STAMP)

$(TOP_SYNTH_STAMP):
	mkdir -p $(dir $@)
	rm -f $(TOP_WORK)/stamps/*
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth
	touch $@

top-place: $(TOP_PLACE_STAMP)

$(TOP_PLACE_STAMP): | $(TOP_SYNTH_STAMP)
	$(TOP_FLOW) do-floorplan
	$(TOP_FLOW) do-place
	$(TOP_FLOW) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	touch $@

top: $(TOP_FINAL_STAMP)

# The final stamp's path, for the ECO top (mk/eco.mk), which asks with its own views and work folder
.PHONY: top-final-stamp
top-final-stamp:
	@echo $(TOP_FINAL_STAMP)

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP)
	$(TOP_FLOW) do-cts
	touch $@

$(TOP_GRT_STAMP): | $(TOP_CTS_STAMP)
	$(TOP_FLOW) do-5_1_grt
	touch $@

$(TOP_ROUTE_STAMP): | $(TOP_GRT_STAMP)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	touch $@

# FIX STAGE
# Slew, capacitance and hold repair on the extracted routed top, with only the changed nets routed again
# (scripts/fix_stage.tcl). make top ends with it.
# The fix stage's result is kept as 5_fix_final.*, from which the stage after it always starts.
$(TOP_FIX_STAMP): | $(TOP_ROUTE_STAMP)
	rm -f $(TOP_WORK)/stamps/fix-* $(TOP_RESULTS)/5_fix_final.*
	$(call fix_stage,$(TOP_FLOW),$(TOP_LOGS),$(TOP_RESULTS),$(TOP_FIX_MARGINS),$(TOP_FIX_ROUTE))
	for x in odb sdc spef v gds; do cp $(TOP_RESULTS)/6_final.$$x $(TOP_RESULTS)/5_fix_final.$$x; done
	touch $@

# $(call sink_route,stem,log stem): the stem's changed nets routed with every other wire held and spliced,
# when the stem's list holds any
define sink_route
if [ -s $(TOP_RESULTS)/$(1)_nets.txt ]; then \
  ROUTE_STEM=$(1) $(TOP_FIX_ROUTE) $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl \
    RUN_LOG_NAME_STEM=$(2)_route > /dev/null || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/$(2)_route.log; exit 1; }; \
  grep -h '^Changed-net routing' $(TOP_LOGS)/$(2)_route.log; \
  ROUTE_STEM=$(1) ROUTE_DETAILED=1 $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl \
    RUN_LOG_NAME_STEM=$(2)_splice > /dev/null || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/$(2)_splice.log; exit 1; }; \
  grep -h '^Splice' $(TOP_LOGS)/$(2)_splice.log; fi
endef

# $(call sink_extract,stem,log stem): the spliced top extracted again into 6_final.spef for the next step,
# when the stem's list holds any
define sink_extract
if [ -s $(TOP_RESULTS)/$(1)_nets.txt ]; then \
  $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/extract_fill.tcl RUN_LOG_NAME_STEM=$(2)_extract > /dev/null \
    || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/$(2)_extract.log; exit 1; }; \
  grep -h '^Extraction' $(TOP_LOGS)/$(2)_extract.log; fi
endef

# CLOCK SINK STAGE
# On the fixed top: setup recovery, clock-sink buffers and the clock trim, each with its changed nets routed
# and spliced and the top extracted again for the next, then the recheck rounds under the stem 5_clk, and
# the final report and GDS again when anything was routed.
$(TOP_SINK_STAMP): | $(TOP_FIX_STAMP)
	rm -f $(TOP_WORK)/stamps/sinks-* $(TOP_RESULTS)/done_recheck $(TOP_RESULTS)/5_clk* $(TOP_RESULTS)/5_rec* $(TOP_RESULTS)/5_trm*
	test -f $(TOP_RESULTS)/5_fix_final.odb || { echo "FAIL no 5_fix_final.odb: run the top's fix stage again"; exit 1; }
	for x in odb sdc spef v gds; do cp $(TOP_RESULTS)/5_fix_final.$$x $(TOP_RESULTS)/6_final.$$x; done
	cp $(TOP_RESULTS)/5_fix_final.odb $(TOP_RESULTS)/6_1_fill.odb && cp $(TOP_RESULTS)/5_fix_final.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cd $(TOP_RESULTS) && cat 5_fix_nets.txt $$(ls 5_fix_r*_nets.txt 2> /dev/null) > 5_clk_prior_nets.txt \
	  && cat /dev/null $$(ls 5_fix_r*_blockages.txt 2> /dev/null) > 5_clk_prior_blockages.txt
	$(TOP_RECOVERY_SETTINGS) $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/setup_recovery.tcl \
	  RUN_LOG_NAME_STEM=5_5_setup_recovery > /dev/null || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/5_5_setup_recovery.log; exit 1; }
	grep -h '^Setup recovery' $(TOP_LOGS)/5_5_setup_recovery.log
	$(call sink_route,5_rec,5_5_setup)
	$(call sink_extract,5_rec,5_5_setup)
	$(TOP_SINK_SETTINGS) $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/clock_sinks.tcl RUN_LOG_NAME_STEM=5_5_clock_sinks \
	  > /dev/null || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/5_5_clock_sinks.log; exit 1; }
	grep -h '^Clock sinks' $(TOP_LOGS)/5_5_clock_sinks.log
	$(call sink_route,5_clk,5_5_clock)
	$(call sink_extract,5_clk,5_5_clock)
	$(TOP_TRIM_SETTINGS) $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/clock_trim.tcl RUN_LOG_NAME_STEM=5_5_clock_trim \
	  > /dev/null || { grep -h 'ERROR\|^Error' $(TOP_LOGS)/5_5_clock_trim.log; exit 1; }
	grep -h '^Clock trim' $(TOP_LOGS)/5_5_clock_trim.log
	$(call sink_route,5_trm,5_5_trim)
	$(call sink_rounds_of,$(SINK_RECHECK_ROUNDS))
	if [ -s $(TOP_RESULTS)/5_clk_nets.txt ] || [ -s $(TOP_RESULTS)/5_rec_nets.txt ] || [ -s $(TOP_RESULTS)/5_trm_nets.txt ] || ls $(TOP_RESULTS)/5_clk_r*_nets.txt \
	  > /dev/null 2>&1; then cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc && $(TOP_FLOW) do-6_report do-gds; fi
	$(keep_sink_result)
	touch $@

# $(call keep_result,name): a stage's result kept as NAME.* and NAME_fill.*, with NAME.done when its
# rounds ended clean, from which the stage after it always starts
keep_result = { for x in odb sdc spef v gds; do cp $(TOP_RESULTS)/6_final.$$x $(TOP_RESULTS)/$(1).$$x; done \
  && cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/$(1)_fill.odb \
  && cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/$(1)_fill.sdc && rm -f $(TOP_RESULTS)/$(1).done \
  && if [ -f $(TOP_RESULTS)/done_recheck ]; then touch $(TOP_RESULTS)/$(1).done; fi; }
# $(call restore_result,name): the work folder set back to a kept result
restore_result = for x in odb sdc spef v gds; do cp $(TOP_RESULTS)/$(1).$$x $(TOP_RESULTS)/6_final.$$x; done; \
  cp $(TOP_RESULTS)/$(1)_fill.odb $(TOP_RESULTS)/6_1_fill.odb && cp $(TOP_RESULTS)/$(1)_fill.sdc $(TOP_RESULTS)/6_1_fill.sdc
# The post-fix stage's result is 5_sink_final, from which the last rounds always start.
keep_sink_result = $(call keep_result,5_sink_final)

# LAST ROUNDS STAGE
# From the post-fix stage's result: the rounds of LAST_RECHECK_ROUNDS where that stage's rounds ended with
# markers, then the final report and GDS again when any of them routed. The post-fix stage of run m8 came
# before its result was kept: its result is then the work folder as that stage left it, which only this
# stage changes.
$(TOP_LAST_STAMP): | $(TOP_SINK_STAMP)
	rm -f $(TOP_WORK)/stamps/last-*
	if [ ! -f $(TOP_RESULTS)/5_sink_final.odb ]; then $(keep_sink_result); fi
	$(call restore_result,5_sink_final)
	rm -f $(TOP_RESULTS)/done_recheck $(foreach round,$(LAST_RECHECK_ROUNDS),$(TOP_RESULTS)/5_clk_r$(round)*)
	if [ -f $(TOP_RESULTS)/5_sink_final.done ]; then touch $(TOP_RESULTS)/done_recheck; fi
	$(call sink_rounds_of,$(LAST_RECHECK_ROUNDS))
	if ls $(foreach round,$(LAST_RECHECK_ROUNDS),$(TOP_RESULTS)/5_clk_r$(round)_nets.txt) 2> /dev/null | grep -q .; then \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc && $(TOP_FLOW) do-6_report do-gds; fi
	$(call keep_result,5_last_final)
	touch $@

# ROUTE REPAIR STAGE
# From the last rounds' result, when they ended with markers: the whole top routed again by the flow's
# router with the last round's nets unrouted, then the final report and GDS again. The last rounds of run
# m9 came before their result was kept: it is then the work folder as they left it.
$(TOP_REPAIR_STAMP): | $(TOP_LAST_STAMP)
	rm -f $(TOP_WORK)/stamps/repair-*
	if [ ! -f $(TOP_RESULTS)/5_last_final.odb ]; then $(call keep_result,5_last_final); fi
	$(call restore_result,5_last_final)
	rm -f $(TOP_RESULTS)/5_6_route_repair_pins.txt
	if [ ! -f $(TOP_RESULTS)/5_last_final.done ]; then \
	  log=$(TOP_LOGS)/5_6_route_repair.log; routed=0; \
	  for attempt in $(REPAIR_ATTEMPTS); do \
	    if REPAIR_NET_FILES="$$(cd $(TOP_RESULTS) && ls 5_clk_r*_nets.txt | sort -V | tail -n 1)" \
	      REPAIR_PIN_FILE=$(TOP_RESULTS)/5_6_route_repair_pins.txt $(TOP_REPAIR_SETTINGS) \
	      $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_6_route_repair > /dev/null; \
	    then routed=1; break; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
	    if [ -z "$$pin" ]; then grep -h 'ERROR\|^Error' $$log; exit 1; fi; \
	    echo "Route repair: attempt $$attempt stopped at $$pin without access point, whose net goes unrouted too"; \
	    printf '%s\n' "$$pin" >> $(TOP_RESULTS)/5_6_route_repair_pins.txt; \
	  done; \
	  if [ $$routed = 0 ]; then echo "FAIL the route repair stopped at a pin without access point in every attempt"; exit 1; fi; \
	  grep -h '^Route repair' $$log; \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc && $(TOP_FLOW) do-6_report do-gds; fi
	touch $@
