# PARTITION ECO
# The frozen sources stay as they are, so that make still rebuilds the frozen database. The ECO's sources
# are a copy with the patches of eco/ applied, every case of tb/gen_cases.py regenerated at the ECO's
# arithmetic, and the ECO's own cases from eco/cases.
ECO_SRC := $(BUILD)/eco/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES := $(ECO_RTL_PATCH) eco/model.patch eco/tb.patch eco/design.patch
ECO_OUTPUT_STAGE := rtl/partition/prc_output_stage.v
ECO_CONFIG ?= signoff/precoder_partition_eco.toml
ECO_JOBS ?= 2
ECO_RUNS := test=output_limits,seed=1

.PHONY: eco-src eco-cases eco-bench eco-bench-frozen eco-patched

# Files that a patch changes, one a line
eco_patched_files = sed -n 's|^[-+][-+][-+] [ab]/||p' $(1) | sort -u

# The RTL patch may touch the output stage alone. The model patch must fail the same test.
eco-patched:
	test "$$($(call eco_patched_files,$(ECO_RTL_PATCH)))" = "$(ECO_OUTPUT_STAGE)" \
	  || { echo "FAIL $(ECO_RTL_PATCH) changes more than $(ECO_OUTPUT_STAGE)"; exit 1; }
	if test "$$($(call eco_patched_files,eco/model.patch))" = "$(ECO_OUTPUT_STAGE)"; then \
	  echo "FAIL the patch scope test passed eco/model.patch"; exit 1; fi
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model designs signoff constraints flow doc eco $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --batch < $$patch; done

# The committed ECO cases must equal the ones that the copy's model gives.
eco-src: eco-patched
	cd $(ECO_SRC) && python3 tb/gen_cases.py
	cd $(ECO_SRC) && python3 eco/gen_cases.py --out build/cases
	diff -r eco/cases $(ECO_SRC)/build/cases \
	  || { echo "FAIL eco/cases differ from what eco/gen_cases.py writes; run make eco-cases"; exit 1; }
	cp eco/cases/*.hex $(ECO_SRC)/tests/cases/
	cp $(ECO_CONFIG) $(ECO_SRC)/signoff/precoder_partition_eco.toml

eco-cases: eco-patched
	cd $(ECO_SRC) && python3 eco/gen_cases.py --out $(ROOT)/eco/cases

eco-bench: eco-src
	cd $(ECO_SRC) && signoff run signoff/precoder_partition_eco.toml --only lock,design,bench -j $(ECO_JOBS) \
	  --out $(BUILD)/eco/bench

# The ECO's runs on the frozen output stage. This passes only when every one of them fails.
ECO_FROZEN_SRC := $(BUILD)/eco/frozen_rtl

eco-bench-frozen: eco-src
	rm -rf $(ECO_FROZEN_SRC) $(BUILD)/eco/bench_frozen_rtl
	cp -r $(ECO_SRC) $(ECO_FROZEN_SRC)
	patch -d $(ECO_FROZEN_SRC) -p1 --reverse --batch < $(ECO_RTL_PATCH)
	cmp $(ECO_FROZEN_SRC)/$(ECO_OUTPUT_STAGE) $(ECO_OUTPUT_STAGE)
	cd $(ECO_FROZEN_SRC) && signoff run signoff/precoder_partition_eco.toml --only bench -j $(ECO_JOBS) \
	  --out $(BUILD)/eco/bench_frozen_rtl || true
	python3 -c "$$ECO_FAILED_RUNS" $(BUILD)/eco/bench_frozen_rtl/report.json $(ECO_RUNS)

# Passes when every run named after the report has failed in it
define ECO_FAILED_RUNS
import json, sys
items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
status = {item["name"]: item["status"] for item in items}
for run in sys.argv[2:]:
    print("%s: %s" % (run, status.get("run/" + run, "missing")))
sys.exit(any(status.get("run/" + run) != "fail" for run in sys.argv[2:]))
endef

eco-bench-frozen: export ECO_FAILED_RUNS := $(ECO_FAILED_RUNS)

# LAYOUT ECO
# The patched output stage is synthesised alone, eco/layout/eco.tcl rewrites it in the frozen routed
# database and routes it globally, scripts/route_changed.tcl routes the changed nets in detail with every
# other wire held, scripts/splice_fill.tcl splices their wires in and fills, and the flow's finish stage
# writes the ECO's views in a work folder of its own.
ECO_FROZEN_WORK ?= $(PARTITION_WORK)
ECO_FROZEN_STAGE ?= 6_final
ECO_FROZEN_RESULTS = $(ECO_FROZEN_WORK)/results/asap7/precoder_partition/base
ECO_WORK ?= $(BUILD)/flow/partition_eco
# The flow runs in its own folder, so work folders given relative to the checkout are made absolute.
override ECO_WORK := $(abspath $(ECO_WORK))
override ECO_FROZEN_WORK := $(abspath $(ECO_FROZEN_WORK))
ECO_RESULTS = $(ECO_WORK)/results/asap7/precoder_partition/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/precoder_partition/base
# The ECO partition's views, laid out as the views target lays out PARTITION_VIEWS, and the ECO top: the
# top's own flow on those views, in a work folder of its own.
ECO_VIEWS ?= $(BUILD)/flow/views_eco
ECO_TOP_WORK ?= $(BUILD)/flow/top_eco
override ECO_VIEWS := $(abspath $(ECO_VIEWS))
override ECO_TOP_WORK := $(abspath $(ECO_TOP_WORK))
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/precoder_top/base
ECO_CHECKS ?= $(CHECKS)/eco
ECO_STAGE_PATH := u_engine.u_projector.u_output_stage
# Threads of the ECO's flow runs, pinned as CORES is: runs repeat exactly only at a fixed count.
ECO_CORES ?= 8
# Extra detailed_route arguments for the changed nets, such as -droute_end_iter 1.
# With ECO_DETAILED_ROUTE = 0 the ECO stops at global routing, which suits a development copy only.
ECO_ROUTE_ARGS ?=
ECO_DETAILED_ROUTE ?= 1
ECO_PARASITICS = $(if $(filter 0,$(ECO_DETAILED_ROUTE)),global_routing,$(ECO_RESULTS)/6_final.spef)
# One job at a time: the flow's report and GDS targets, called in one make, must not run side by side.
ORFS_ECO = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
  WORK_HOME=$(ECO_WORK) LANES=$(LANES) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)'
# Held nets that the ECO routed again, over its new cells or at the recheck's markers, are listed by name in
# the route hand-off's lists, and only these may change their wires. Frozen cells that the ECO grew in
# place are listed in 5_eco_resized.txt.
ECO_CHECK = ECO_CHECK_ODB=$(ECO_RESULTS)/$(1).odb ECO_FROZEN_ODB=$(ECO_RESULTS)/eco_frozen.odb \
  ECO_CHECK_SDC=$(ECO_RESULTS)/6_final.sdc ECO_CHECK_PARASITICS=$(2) ECO_STAGE_PATH=$(ECO_STAGE_PATH) \
  ECO_CHECK_NET_FILES="$$(ls $(ECO_RESULTS)/5_eco_nets.txt $(ECO_RESULTS)/5_eco_r*_nets.txt $(ECO_RESULTS)/5_eco_pair_nets.txt 2> /dev/null)" \
  ECO_CHECK_RESIZED=$(ECO_RESULTS)/5_eco_resized.txt \
  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/eco/layout/frozen_check.tcl RUN_LOG_NAME_STEM=7_eco_check_$(1)

.PHONY: eco-layout eco-finish eco-pair eco-signoff

# LAYOUT STAMP
# The ECO's layout is redone when its patches, its scripts, its settings or the frozen partition's fix stage
# change, whatever the files' dates, as the levels' own stages are. Only a layout that eco-layout built
# whole carries the stamp: eco-finish and eco-pair, which repeat its tail by hand, take it away.
ECO_LAYOUT_INPUTS := $(ECO_PATCHES) eco/layout/eco.tcl eco/layout/synth_stage.tcl eco/layout/frozen_check.tcl \
  eco/layout/frozen_check_fault.tcl $(FIX_SCRIPTS) scripts/pair_route.tcl
ECO_LAYOUT_STAMP := $(ECO_WORK)/stamps/layout-$(call hash,$(ECO_LAYOUT_INPUTS),$(notdir $(FIX_STAMP)) \
  $(patsubst $(ROOT)/%,%,$(ECO_FROZEN_WORK)) $(ECO_FROZEN_STAGE) $(ECO_STAGE_PATH) $(ECO_CORES) $(ECO_ROUTE_ARGS) $(ECO_DETAILED_ROUTE) \
  $(ECO_RECHECK_ROUNDS) $(FIX_RECHECK))

# Detailed routing of the changed nets alone, in a session that holds every other wire
ECO_ROUTE = ROUTE_STEM=5_eco ROUTE_ARGS='$(ECO_ROUTE_ARGS)' \
  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl RUN_LOG_NAME_STEM=5_eco_route > /dev/null \
  || { grep -h 'ERROR\|^Error' $(ECO_LOGS)/5_eco_route.log; exit 1; }; \
  grep -h '^Held nets\|^Guides\|^Changed-net routing' $(ECO_LOGS)/5_eco_route.log

# RECHECK
# The fix stage's recheck rounds (mk/common.mk) on the ECO's splice, under the stems 5_eco_r1 and on. The
# router session above does not judge corner spacing and end-of-line rules between a changed wire and a
# held one (run e8: 19 markers, most against held M2 wires in the fence).
ECO_RECHECK_ROUNDS ?= $(FIX_RECHECK_ROUNDS)
eco_recheck_lists = 5_eco_nets.txt $(foreach round,$(wordlist 2,$(1),$(ECO_RECHECK_ROUNDS)),5_eco_r$(shell expr $(round) - 1)_nets.txt)
eco_recheck_blockages = $(foreach round,$(wordlist 2,$(1),$(ECO_RECHECK_ROUNDS)),5_eco_r$(shell expr $(round) - 1)_blockages.txt)
# One column at a time, because ECO_CORES threads and 12 GB are the ECO's share of the machine
eco-layout eco-finish: RECHECK_JOBS := 1

# The ECO's netlist for sign-off: the frozen netlist with the output stage's module taken from the
# stage's own synthesis
define ECO_SPLICE
FNR == NR {
  if ($$0 ~ "^module " module "\\(") keep = 1
  if (keep) stage = stage $$0 "\n"
  if ($$0 == "endmodule") keep = 0
  next
}
$$0 ~ "^module " module "\\(" { printf "%s", stage; skip = 1; next }
skip { if ($$0 == "endmodule") skip = 0; next }
{ print }
endef

# PAIR ROUND
# Markers left after the rounds: the pair round of mk/common.mk (scripts/pair_route.tcl), with every round's lists that the work
# folder holds, rounds by hand included.
ECO_PAIR = $(call pair_round,$(ORFS_ECO),$(ECO_LOGS),$(ECO_RESULTS),5_eco,5_eco_nets.txt 5_eco_r*_nets.txt,\
  5_eco_r*_blockages.txt,ROUTE_ARGS='$(ECO_ROUTE_ARGS)')

# The recheck rounds, the pair round, the report, GDS and the frozen check on the spliced database. make
# eco-finish repeats them alone on a work folder that holds the splice; make eco-pair, all but the rounds.
define ECO_TAIL
$(ORFS_ECO) do-6_report do-gds $(if $(filter 0,$(ECO_DETAILED_ROUTE)),SKIP_DETAILED_ROUTE=1)
cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
$(call ECO_CHECK,6_final,$(ECO_PARASITICS)) > /dev/null \
  || { grep -h '^FAIL\|ERROR\|^Error' $(ECO_LOGS)/7_eco_check_6_final.log; exit 1; }
grep -h '^Frozen cells removed\|^Held nets\|^ECO ' $(ECO_LOGS)/7_eco_check_6_final.log
ECO_CHECK_ODB=$(ECO_RESULTS)/6_final.odb ECO_FAULT_ODB=$(ECO_RESULTS)/eco_fault.odb \
  ECO_STAGE_PATH=$(ECO_STAGE_PATH) openroad -no_init -exit -threads $(ECO_CORES) \
  eco/layout/frozen_check_fault.tcl > $(ECO_LOGS)/7_eco_fault.log 2>&1
if $(call ECO_CHECK,eco_fault,) > /dev/null; then \
  echo "FAIL the frozen check passed a moved cell and a moved pin"; exit 1; fi
grep -h '^FAIL' $(ECO_LOGS)/7_eco_check_eco_fault.log | sed 's/^FAIL/Self-test, expected: FAIL/'
endef

define ECO_FINISH
rm -f $(ECO_RESULTS)/done_recheck
$(if $(filter 0,$(ECO_DETAILED_ROUTE)),,$(foreach round,$(ECO_RECHECK_ROUNDS),$(call fix_recheck,$(ORFS_ECO),$(ECO_LOGS),$(ECO_RESULTS),5_eco_r$(round),$(call eco_recheck_lists,$(round)),$(call eco_recheck_blockages,$(round)))$(newline))$(ECO_PAIR))
$(ECO_TAIL)
endef

$(ECO_LAYOUT_STAMP): export ECO_SPLICE := $(ECO_SPLICE)

eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP):
	$(MAKE) --no-print-directory eco-patched
	test -f $(ECO_FROZEN_RESULTS)/$(ECO_FROZEN_STAGE).odb -a -f $(ECO_FROZEN_RESULTS)/1_2_yosys.v \
	  || { echo "FAIL no $(ECO_FROZEN_STAGE).odb with its 1_2_yosys.v in $(ECO_FROZEN_RESULTS)"; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/reports/asap7/precoder_partition/base \
	  $(ECO_WORK)/objects/asap7/precoder_partition/base
	cp $(ECO_FROZEN_RESULTS)/$(ECO_FROZEN_STAGE).odb $(ECO_RESULTS)/eco_frozen.odb
	cp $(ECO_FROZEN_RESULTS)/$(ECO_FROZEN_STAGE).sdc $(ECO_RESULTS)/eco_frozen.sdc
	$(ORFS_ECO) $(ECO_RESULTS)/clock_period.txt
	ECO_STAGE_SOURCES="$$(ls $(ECO_SRC)/rtl/common/*.v $(ECO_SRC)/rtl/partition/*.v)" \
	  ECO_STAGE_MODULE=prc_output_stage ECO_STAGE_NETLIST=$(ECO_RESULTS)/eco_stage.v \
	  ECO_STAGE_REPORT=$(ECO_WORK)/reports/asap7/precoder_partition/base/eco_stage_stat.txt \
	  $(ORFS_ECO) run-yosys RUN_YOSYS_ARGS="-c $(ROOT)/eco/layout/synth_stage.tcl" > $(ECO_LOGS)/1_eco_stage.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/1_eco_stage.log; exit 1; }
	awk -v module=prc_output_stage "$$ECO_SPLICE" $(ECO_RESULTS)/eco_stage.v $(ECO_FROZEN_RESULTS)/1_2_yosys.v \
	  > $(ECO_RESULTS)/1_2_yosys.v
	test "$$(grep -c '^module prc_output_stage(' $(ECO_RESULTS)/1_2_yosys.v)" = 1
	ECO_STAGE_MODULE=prc_output_stage ECO_STAGE_NETLIST=$(ECO_RESULTS)/eco_stage.v \
	  ECO_FROZEN_NETLIST=$(ECO_FROZEN_RESULTS)/1_2_yosys.v ECO_ROUTE_ARGS='$(ECO_ROUTE_ARGS)' \
	  ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/eco/layout/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	  || { grep -h 'ERROR\|^Error' $(ECO_LOGS)/5_eco.log; exit 1; }
	grep -h '^Frozen\|^Old stage\|^Edit:\|^Boundary buffers\|^Placement\|^After\|^Paths\|^Removed\|^Unused\|^Weak frozen\|^Nets over\|^ECO layout' $(ECO_LOGS)/5_eco.log
	$(if $(filter 0,$(ECO_DETAILED_ROUTE)),,$(ECO_ROUTE))
	ROUTE_STEM=5_eco ROUTE_DETAILED=$(ECO_DETAILED_ROUTE) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl RUN_LOG_NAME_STEM=5_eco_finish > /dev/null \
	  || { grep -h 'ERROR\|^Error' $(ECO_LOGS)/5_eco_finish.log; exit 1; }
	grep -h '^Splice' $(ECO_LOGS)/5_eco_finish.log || true
	$(ECO_FINISH)
	mkdir -p $(dir $@) && touch $@

eco-finish:
	rm -f $(ECO_WORK)/stamps/layout-*
	$(ECO_FINISH)

eco-pair:
	rm -f $(ECO_WORK)/stamps/layout-*
	rm -f $(ECO_RESULTS)/done_recheck
	$(ECO_PAIR)
	$(ECO_TAIL)

# ECO SIGN-OFF
# The patched copy gives the RTL, the bench and the design file. The layout is the ECO's, and the frozen
# database is the start that [frozen] compares it with.
ECO_SIGNOFF_JOBS ?= 3

# The run records its figures in the copy's runs/signoff.csv, which starts as the checkout's. Its rows for
# the ECO come back to the checkout for their commit, in place of the checkout's own, and every other row
# stays as the checkout has it (a level's sign-off may have recorded there meanwhile).
eco-signoff: eco-src
	mkdir -p $(ECO_SRC)/runs && cp runs/signoff.csv $(ECO_SRC)/runs/signoff.csv
	status=0; cd $(ECO_SRC) && signoff run signoff/precoder_partition_eco.toml -D work=$(ECO_RESULTS) \
	  -D frozen_work=$(ECO_FROZEN_RESULTS) -j $(ECO_SIGNOFF_JOBS) --record --out $(BUILD)/eco/signoff \
	  || status=$$?; \
	{ grep -v '^precoder_partition_eco,' $(ROOT)/runs/signoff.csv; grep '^precoder_partition_eco,' runs/signoff.csv; } \
	  > $(ROOT)/runs/signoff.csv.new && mv $(ROOT)/runs/signoff.csv.new $(ROOT)/runs/signoff.csv; exit $$status

# THE TOP ON THE ECO'D PARTITION
# The ECO keeps the partition's outline and pins, so its abstract must equal the frozen one; the top's
# placement and routing then stand, and only its fix stage runs again, on a copy of the top's work folder
# with the ECO's timing views and GDS (mk/top.mk). Its sign-off and flat timing follow.
.PHONY: eco-views eco-top eco-signoff-top eco-flat

# The views follow the ECO's layout stamp. A layout without it (one finished by hand) gives views only
# through ECO_VIEWS_ANY = 1, which writes them again at every call.
ECO_VIEWS_STAMP := $(ECO_VIEWS)/stamp-$(call hash,scripts/partition_views.tcl constraints/precoder_partition_func.sdc,\
  $(notdir $(ECO_LAYOUT_STAMP)))
ECO_VIEWS_ANY ?= 0

ifeq ($(ECO_VIEWS_ANY),1)
eco-views:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "FAIL no ECO layout in $(ECO_RESULTS)"; exit 1; }
	$(ECO_WRITE_VIEWS)
else
eco-views: $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): | $(ECO_LAYOUT_STAMP)
	$(ECO_WRITE_VIEWS)
	touch $@
endif

define ECO_WRITE_VIEWS
$(call write_views,$(ECO_RESULTS)/6_final,$(ECO_VIEWS))
cmp $(ECO_VIEWS)/precoder_partition.lef $(PARTITION_VIEWS)/precoder_partition.lef \
  || { echo "FAIL the ECO's abstract differs from the frozen partition's"; exit 1; }
endef

# The ECO top stands when its work folder holds the final stamp that the top's own stages give with the
# ECO's views (mk/top.mk, top-final-stamp). Otherwise the top's own stages run on with those views: in
# place, when the folder holds the frozen top's route stamp, since each stage after routing starts from the
# result that the stage before it kept, so that an ECO top stopped part way resumes at its last stamp; and
# else from a copy of the frozen top. That top must be built already: two makes must not build the frozen
# top's stages side by side.
# make runs a recipe line that calls $(MAKE) even under -n, so the line that may remove and copy the work
# folder calls no make: a dry run of a single line that did both replaced run eco4t's ECO top with a copy
# of the frozen top (run e13's record).
ECO_TOP_FINAL := $(BUILD)/eco/top_final_stamp.txt

eco-top:
	test -f $(ECO_VIEWS)/precoder_partition_fast.lib || { echo "FAIL no ECO views in $(ECO_VIEWS); run make eco-views"; exit 1; }
	test -f $(TOP_FINAL_STAMP) || { echo "FAIL no finished top in $(TOP_WORK); run make top"; exit 1; }
	mkdir -p $(dir $(ECO_TOP_FINAL)) && \
	  $(MAKE) --no-print-directory -s top-final-stamp TOP_VIEWS=$(ECO_VIEWS) TOP_WORK=$(ECO_TOP_WORK) > $(ECO_TOP_FINAL)
	stamp=$$(cat $(ECO_TOP_FINAL)); \
	if test -f "$$stamp"; then echo "ECO top: $$(basename $$stamp) stands in $(ECO_TOP_WORK)"; \
	elif test -f $(ECO_TOP_WORK)/stamps/$(notdir $(TOP_ROUTE_STAMP)); then \
	  echo "ECO top: its stages go on in $(ECO_TOP_WORK) from the frozen top's $(notdir $(TOP_ROUTE_STAMP))"; \
	else rm -rf $(ECO_TOP_WORK) && cp -a $(TOP_WORK) $(ECO_TOP_WORK); fi
	test -f "$$(cat $(ECO_TOP_FINAL))" || $(MAKE) --no-print-directory -j1 top TOP_VIEWS=$(ECO_VIEWS) TOP_WORK=$(ECO_TOP_WORK)

# THE ECO'D DESIGN UNDER THE LEVELS' OWN CONFIGURATIONS
# The top's levels check takes a partition only from a run of the partition's own configuration that
# judged the same GDS and RTL; the ECO's configuration, with its [frozen] table, is a design of its own
# (the ECO top's sign-off on its run: "no run of its own has judged this GDS"). So the ECO's layout is
# judged once more by signoff/precoder_partition.toml in the patched copy, and the ECO top by
# signoff/precoder_top.toml there, which names that run's report. Both record in the copy's
# runs/signoff.csv, which starts from runs/signoff_eco.csv (the ECO'd design's records) or, before the
# first, from runs/signoff.csv; the run's rows then go back to runs/signoff_eco.csv, once the run has
# written its report (a run that the kernel ended recorded nothing, and its rows were the start's).
ECO_OWN_SIGNOFF := $(BUILD)/eco/own
ECO_SIGNOFF_TOP_JOBS ?= 6
# A run's report lists only the files under the project's root among its inputs, and the top's levels
# check finds the partition's GDS there: with the ECO's layout named by its absolute path, the ECO
# partition's report listed no GDS, and the ECO top's levels check read "no run of its own has judged
# this GDS" (run eco3). So the copy reaches the build folder through its own link, ECO_SRC_BUILD, and
# the runs name their files through it.
ECO_SRC_BUILD := build/all
eco_in_src = $(patsubst $(BUILD)/%,$(ECO_SRC_BUILD)/%,$(abspath $(1)))

# $(call eco_own_signoff,level,signoff arguments)
define eco_own_signoff
mkdir -p $(ECO_SRC)/runs $(ECO_SRC)/build && ln -sfn $(BUILD) $(ECO_SRC)/$(ECO_SRC_BUILD)
if [ -f runs/signoff_eco.csv ]; then cp runs/signoff_eco.csv $(ECO_SRC)/runs/signoff.csv; \
  else cp runs/signoff.csv $(ECO_SRC)/runs/signoff.csv; fi
status=0; cd $(ECO_SRC) && signoff run signoff/$(1).toml $(2) --record --out $(ECO_OWN_SIGNOFF)/$(1) || status=$$?; \
  test -f $(ECO_OWN_SIGNOFF)/$(1)/report.json || { echo "FAIL the sign-off of $(1) ended without its report, so nothing is recorded"; exit 1; }; \
  { echo name,figure,value; { if [ -f $(ROOT)/runs/signoff_eco.csv ]; then grep -v '^name,\|^$(1),' $(ROOT)/runs/signoff_eco.csv; fi; \
    grep '^$(1),' runs/signoff.csv; } | sort; } > $(ROOT)/runs/signoff_eco.csv.new \
  && mv $(ROOT)/runs/signoff_eco.csv.new $(ROOT)/runs/signoff_eco.csv; exit $$status
endef

.PHONY: eco-signoff-partition
eco-signoff-partition:
	test -f $(ECO_SRC)/signoff/precoder_partition.toml || { echo "FAIL no patched copy in $(ECO_SRC); run make eco-src"; exit 1; }
	$(call eco_own_signoff,precoder_partition,-D work=$(call eco_in_src,$(ECO_RESULTS)) -j $(ECO_SIGNOFF_JOBS))

eco-signoff-top:
	test -f $(ECO_OWN_SIGNOFF)/precoder_partition/report.json \
	  || { echo "FAIL no sign-off of the ECO's layout under the partition's configuration; run make eco-signoff-partition"; exit 1; }
	$(call eco_own_signoff,precoder_top,-D work=$(call eco_in_src,$(ECO_TOP_RESULTS)) -D views=$(call eco_in_src,$(ECO_VIEWS)) \
	  -D partition_report=$(call eco_in_src,$(ECO_OWN_SIGNOFF))/precoder_partition/report.json -j $(ECO_SIGNOFF_TOP_JOBS))

eco-flat:
	$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) \
	  CHECK_PARTITION_NETLIST=$(ECO_VIEWS)/precoder_partition.v CHECK_PARTITION_SPEF=$(ECO_VIEWS)/precoder_partition.spef \
	  CHECK_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v CHECK_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef
