# OWN SIGN-OFF SCRIPTS
# Nothing here builds a level, and a missing database, netlist, SPEF or signoff report fails the check.
CHECKS := $(BUILD)/checks
CHECK_SCRIPTS := $(ROOT)/scripts/checks
CHECK_THREADS ?= 4
PRC_ESTIMATE ?= 0
CHECK_MAX_UNANNOTATED ?= 0
CHECK_MAX_INSERTION_PS ?= 595
CHECK_MAX_SKEW_PS ?= 100
CHECK_MAX_SLVT_PCT ?= 28
CHECK_MAX_IR_PCT ?= 3
CHECK_PARTITION_REPORT ?= $(BUILD)/signoff/precoder_partition/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/precoder_top/report.json

# INPUTS
# PRC_ESTIMATE=1 is for development only. It reads the placed databases, writes their netlists and
# estimated parasitics under build/checks/estimate, and prefixes every figure with "estimate.".
# Flat timing then uses ideal clocks, because the placed levels have no clock tree.
ifeq ($(PRC_ESTIMATE),1)
CHECK_PARTITION_ODB ?= $(BUILD)/flow/p2/results/asap7/precoder_partition/base/3_6_place_repair_timing.odb
CHECK_TOP_ODB ?= $(BUILD)/topflow/t2/results/asap7/precoder_top/base/3_6_place_repair_timing.odb
CHECK_PARTITION_NETLIST ?= $(CHECKS)/estimate/precoder_partition.v
CHECK_TOP_NETLIST ?= $(CHECKS)/estimate/precoder_top.v
CHECK_PARTITION_SPEF ?= $(CHECKS)/estimate/precoder_partition.spef
CHECK_TOP_SPEF ?= $(CHECKS)/estimate/precoder_top.spef
CHECK_CLOCKS ?= ideal
ESTIMATE_STAMP := $(CHECKS)/estimate/stamp-$(call hash,$(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB) \
  $(CHECK_SCRIPTS)/placed_parasitics.tcl)
else
CHECK_PARTITION_ODB ?= $(PARTITION_FINAL).odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECK_PARTITION_NETLIST ?= $(PARTITION_FINAL).v
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_PARTITION_SPEF ?= $(PARTITION_FINAL).spef
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHECK_CLOCKS ?= propagated
ESTIMATE_STAMP :=
endif

CHECK_ENV := FLOW_HOME=$(FLOW_HOME) PRC_ESTIMATE=$(PRC_ESTIMATE) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
  TOP_SPEF=$(CHECK_TOP_SPEF) PARTITION_SPEF=$(CHECK_PARTITION_SPEF) \
  CHECK_MAX_UNANNOTATED=$(CHECK_MAX_UNANNOTATED)
STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CELL_MIX := openroad -python -no_init -no_splash -exit $(CHECK_SCRIPTS)/cell_mix.py

.PHONY: checks flat-timing clock-check cell-check checks-selftest checks-estimate

checks:
	status=0; \
	for target in flat-timing clock-check cell-check; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ESTIMATED PARASITICS
checks-estimate: $(ESTIMATE_STAMP)

ifeq ($(PRC_ESTIMATE),1)
$(ESTIMATE_STAMP):
	rm -rf $(CHECKS)/estimate && mkdir -p $(CHECKS)/estimate
	for level in partition top; do \
	  if [ $$level = partition ]; then odb=$(CHECK_PARTITION_ODB); else odb=$(CHECK_TOP_ODB); fi; \
	  PLACED_ODB=$$odb PLACED_VERILOG=$(CHECKS)/estimate/precoder_$$level.v \
	    PLACED_SPEF=$(CHECKS)/estimate/precoder_$$level.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/placed_parasitics.tcl \
	    > $(CHECKS)/estimate/$$level.log 2>&1 || { tail -20 $(CHECKS)/estimate/$$level.log; exit 1; }; \
	done
	touch $@
endif

# FLAT TIMING
# One session for each mode and corner: setup and hold at slow, hold at fast.
FLAT_RUNS := func:slow shift:slow func:fast shift:fast

flat-timing: $(ESTIMATE_STAMP)
	rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_CLOCKS=$(CHECK_CLOCKS) \
	    TOP_SDC=$(ROOT)/constraints/precoder_top_$$mode.sdc CHECK_REPORT_DIR=$(CHECKS)/flat_timing \
	    $(STA) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -qx '\(estimate\.\)\?'$${mode}_$$corner'\.status=pass' $(CHECKS)/flat_timing/$${mode}_$$corner.txt || status=1; \
	done; \
	cat $(CHECKS)/flat_timing/*.txt > $(CHECKS)/flat_timing.txt; \
	grep -E 'slack|violations|failure|status' $(CHECKS)/flat_timing.txt; \
	exit $$status

# CLOCK LATENCY AND SKEW
clock-check: $(ESTIMATE_STAMP)
	rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	status=0; \
	for corner in slow fast; do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner TOP_SDC=$(ROOT)/constraints/precoder_top_func.sdc \
	    CHECK_MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS) \
	    CHECK_REPORT_DIR=$(CHECKS)/clock_tree \
	    $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECKS)/clock_tree/$$corner.log 2>&1 || status=1; \
	  grep -qx '\(estimate\.\)\?clock_'$$corner'\.status=pass' $(CHECKS)/clock_tree/clock_$$corner.txt || status=1; \
	done; \
	cat $(CHECKS)/clock_tree/*.txt > $(CHECKS)/clock_tree.txt; \
	grep -E 'insertion_max|skew|pin_ps|failure|status' $(CHECKS)/clock_tree.txt; \
	exit $$status

# CELL MIX, UTILIZATION AND IR SUM
cell-check:
	mkdir -p $(CHECKS)
	PRC_ESTIMATE=$(PRC_ESTIMATE) $(CELL_MIX) --partition-odb $(CHECK_PARTITION_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --partition-report $(CHECK_PARTITION_REPORT) --top-report $(CHECK_TOP_REPORT) \
	  --max-slvt-pct $(CHECK_MAX_SLVT_PCT) --max-ir-pct $(CHECK_MAX_IR_PCT) --out $(CHECKS)/cell_mix.txt
	grep -qx '\(estimate\.\)\?cells\.status=pass' $(CHECKS)/cell_mix.txt

# SELF-TEST
# Each script gets one bad input and must fail on it with the expected message.
SELFTEST := $(CHECKS)/selftest

# $(call expect_failure,name,message pattern,command)
expect_failure = if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "SELFTEST $(1): passed a bad input"; exit 1; \
  fi; \
  grep -q -E '$(2)' $(SELFTEST)/$(1).log || { echo "SELFTEST $(1): failed without '$(2)'"; tail -5 $(SELFTEST)/$(1).log; exit 1; }; \
  echo "SELFTEST $(1): failed as it must: $$(grep -m1 -E '$(2)' $(SELFTEST)/$(1).log)"

# $(call ir_report,file,partition or top drop on VDD,drop on VSS)
ir_report = printf '{"checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
  '{"name": "drop/VDD", "status": "pass", "text": "$(2) % (at most 3), 1 mV at selftest (0, 0)"}' \
  '{"name": "drop/VSS", "status": "pass", "text": "$(3) % (at most 3), 1 mV at selftest (0, 0)"}' > $(1)

checks-selftest: $(ESTIMATE_STAMP)
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call expect_failure,flat_missing_spef,top_spef .* cannot be read,\
	  env $(CHECK_ENV) TOP_SPEF=$(SELFTEST)/missing.spef CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) TOP_SDC=$(ROOT)/constraints/precoder_top_func.sdc \
	  CHECK_REPORT_DIR=$(SELFTEST)/flat_missing_spef $(STA) $(CHECK_SCRIPTS)/flat_timing.tcl)
	sed 's/ u_partition_3 (/ u_partition_renamed (/' $(CHECK_TOP_NETLIST) > $(SELFTEST)/renamed.v
	test "$$(grep -c ' u_partition_renamed (' $(SELFTEST)/renamed.v)" = 1
	$(call expect_failure,flat_renamed_partition,u_partition_3 is not an instance of precoder_partition,\
	  env $(CHECK_ENV) TOP_NETLIST=$(SELFTEST)/renamed.v CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) TOP_SDC=$(ROOT)/constraints/precoder_top_func.sdc \
	  CHECK_REPORT_DIR=$(SELFTEST)/flat_renamed_partition $(STA) $(CHECK_SCRIPTS)/flat_timing.tcl)
	sed '0,/^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* /s// UNKNOWN_ASAP7_75t_R /' $(CHECK_TOP_NETLIST) > $(SELFTEST)/unlinked.v
	test "$$(grep -c ' UNKNOWN_ASAP7_75t_R ' $(SELFTEST)/unlinked.v)" = 1
	$(call expect_failure,flat_unlinked_cell,precoder_top did not link,\
	  env $(CHECK_ENV) TOP_NETLIST=$(SELFTEST)/unlinked.v CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) TOP_SDC=$(ROOT)/constraints/precoder_top_func.sdc \
	  CHECK_REPORT_DIR=$(SELFTEST)/flat_unlinked_cell $(STA) $(CHECK_SCRIPTS)/flat_timing.tcl)
	$(call expect_failure,clock_limit_1ps,clk insertion delay .* limit 1 ps,\
	  env $(CHECK_ENV) CHECK_CORNER=slow CHECK_MAX_INSERTION_PS=1 \
	  TOP_SDC=$(ROOT)/constraints/precoder_top_func.sdc CHECK_REPORT_DIR=$(SELFTEST)/clock_limit_1ps \
	  $(STA) $(CHECK_SCRIPTS)/clock_tree.tcl)
	$(call ir_report,$(SELFTEST)/partition_ir.json,1.2,0.9)
	$(call ir_report,$(SELFTEST)/top_ir_high.json,2.1,1.5)
	$(call ir_report,$(SELFTEST)/top_ir_low.json,1.1,1.5)
	$(call expect_failure,cells_ir_sum,static drop on VDD is 3.300% over both levels,\
	  env PRC_ESTIMATE=$(PRC_ESTIMATE) $(CELL_MIX) --partition-odb $(CHECK_PARTITION_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --partition-report $(SELFTEST)/partition_ir.json --top-report $(SELFTEST)/top_ir_high.json \
	  --max-slvt-pct 100 --out $(SELFTEST)/cells_ir_sum.txt)
	$(call expect_failure,cells_slvt_limit,SLVT share .* limit 1%,\
	  env PRC_ESTIMATE=$(PRC_ESTIMATE) $(CELL_MIX) --partition-odb $(CHECK_PARTITION_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --partition-report $(SELFTEST)/partition_ir.json --top-report $(SELFTEST)/top_ir_low.json \
	  --max-slvt-pct 1 --out $(SELFTEST)/cells_slvt_limit.txt)
	PRC_ESTIMATE=$(PRC_ESTIMATE) $(CELL_MIX) --partition-odb $(CHECK_PARTITION_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --partition-report $(SELFTEST)/partition_ir.json --top-report $(SELFTEST)/top_ir_low.json \
	  --max-slvt-pct 100 --out $(SELFTEST)/cells_good.txt > $(SELFTEST)/cells_good.log 2>&1
	grep -x '\(estimate\.\)\?cells\.ir\.VDD\.both_levels_pct=2\.300' $(SELFTEST)/cells_good.txt
	@echo "SELFTEST PASS"
