# EARLY CHECKS
# signoff --early at each level: the partition on its global placement, the top on its synthesized
# netlist with the partition's views from that placement.
EARLY_OUT ?= build/signoff
EARLY_JOBS ?= 4
TOP_EARLY_WORK := $(BUILD)/flow/top_early

.PHONY: early early-top

early: $(GP_STAMP)
	signoff run signoff/precoder_partition.toml --early $(GP_ODB) -j $(EARLY_JOBS) --out $(EARLY_OUT)/early_partition

# The top's configuration names the routed views, so the early ones are given with -D.
early-top:
	$(MAKE) --no-print-directory views-early
	$(MAKE) --no-print-directory top-synth TOP_VIEWS=$(EARLY_VIEWS) TOP_WORK=$(TOP_EARLY_WORK)
	signoff run signoff/precoder_top.toml --early $(TOP_EARLY_WORK)/results/asap7/precoder_top/base/1_2_yosys.v \
	  -D views=$(EARLY_VIEWS) -j $(EARLY_JOBS) --out $(EARLY_OUT)/early_top

# SUPPLY AND MACRO CHECK
# signoff --early judges constraints and taps only. This check fails the placed partition on a supply pin
# that no net reaches or an SRAM that is loose, outside the core, off the site grid or overlapping another.
# The flow connects the supplies of the port buffers only at its last stage, so the block's own
# connection rules are applied first.

# A copy of the placement with one cell's ground pin cut, no rule for ground and an SRAM loose on top of
# another. The check must fail it on all three counts.

.PHONY: gp-check

$(BUILD)/gp_check:
	mkdir -p $@

gp-check: $(GP_STAMP) | $(BUILD)/gp_check
	CHECK_ODB=$(GP_ODB) openroad -no_init -exit -threads 1 scripts/gp_check.tcl
	CHECK_ODB=$(GP_ODB) DAMAGED_ODB=$(BUILD)/gp_check/damaged.odb \
	  openroad -no_init -exit -threads 1 scripts/gp_damage.tcl > $(BUILD)/gp_check/damage.log
	if CHECK_ODB=$(BUILD)/gp_check/damaged.odb openroad -no_init -exit -threads 1 scripts/gp_check.tcl \
	  > $(BUILD)/gp_check/damaged.log; then echo "FAIL the check passed a damaged placement"; exit 1; fi
	for expected in "not on a GROUND net" "not fixed" "overlaps"; do \
	  grep -q "$$expected" $(BUILD)/gp_check/damaged.log || { echo "FAIL damaged placement: no '$$expected'"; exit 1; }; \
	done
	echo "Self-test: the damaged placement fails"

# CI
# Every part writes build/ci/PART.log and a line of build/ci/times. Each group of parts runs on CPUs of
# its own, with its thread counts set to them: the partition flow and the checks on its placement on
# CORES CPUs at CORES threads, the mutant check on MUTANT_CPUS (signoff runs one job per CPU it is given),
# and the other simulations one thread each on the CPUs left over. Verilator's builds and Yosys's ABC
# start more threads than that, which then wait for their group's CPUs.
CI_LOGS := $(BUILD)/ci
CI_CPUS := $(shell nproc)
MUTANT_CPUS ?= 5
ifeq ($(shell expr $(CI_CPUS) \> $(CORES) + $(MUTANT_CPUS)),1)
CI_FLOW_CPUS := 0-$(shell expr $(CORES) - 1)
CI_MUTANT_CPUS := $(CORES)-$(shell expr $(CORES) + $(MUTANT_CPUS) - 1)
CI_TEST_CPUS := $(shell expr $(CORES) + $(MUTANT_CPUS))-$(shell expr $(CI_CPUS) - 1)
CI_TEST_JOBS := $(shell expr $(CI_CPUS) - $(CORES) - $(MUTANT_CPUS))
else
CI_FLOW_CPUS := 0-$(shell expr $(CI_CPUS) - 1)
CI_MUTANT_CPUS := $(CI_FLOW_CPUS)
CI_TEST_CPUS := $(CI_FLOW_CPUS)
CI_TEST_JOBS := 2
endif
CI_UNITS := $(notdir $(patsubst %/,%,$(wildcard tests/unit/*/)))

# The flow's own makefile takes its stages in the order given only without a job server.
PART_MAKE := $(MAKE) --no-print-directory -j1 -S

# ci_part NAME, COMMAND: one part with its log; its start and length from the start of CI, its CPU time
# (user and system) and its result
define ci_part
started=$$(date +%s); \
if { $(2); } > $(CI_LOGS)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
times > $(CI_LOGS)/$(1).cpu; \
printf '%-18s %6d %6d  %-20s %s\n' $(1) $$((started - $$(cat $(CI_LOGS)/start))) $$(($$(date +%s) - started)) \
  "$$(tail -1 $(CI_LOGS)/$(1).cpu)" $$result | tee -a $(CI_LOGS)/times; \
test $$result = pass
endef

CI_FLOW_PARTS := ci-check-floorplan ci-early ci-early-top ci-gp-check
CI_UNIT_PARTS := $(addprefix ci-unit-,$(CI_UNITS))
# The longest first
CI_TEST_PARTS := ci-unit-partition ci-unit-ritzproj ci-bench-top ci-bench-partition ci-coverage \
  $(filter-out ci-unit-partition ci-unit-ritzproj,$(CI_UNIT_PARTS))

# A part that never ran, because one before it failed, is reported and counts as failed.
CI_PART_NAMES := $(patsubst ci-%,%,ci-gp $(CI_FLOW_PARTS) ci-mutants $(CI_TEST_PARTS))

.PHONY: ci ci-flow ci-tests ci-gp ci-mutants $(CI_FLOW_PARTS) $(CI_TEST_PARTS) $(CI_UNIT_PARTS)

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	date +%s > $(CI_LOGS)/start
	@echo "CPUs: flow $(CI_FLOW_CPUS) with $(CORES) threads, mutants $(CI_MUTANT_CPUS), tests $(CI_TEST_CPUS) ($(CI_TEST_JOBS) at a time)"
	@printf '%-18s %6s %6s  %-20s %s\n' part start length "cpu (user, system)" result
	@status=0; $(MAKE) --no-print-directory -k -j3 ci-flow ci-mutants ci-tests || status=1; \
	for part in $(CI_PART_NAMES); do \
	  grep -q "^$$part " $(CI_LOGS)/times || printf '%-18s %6s %6s  %-20s %s\n' $$part - - "not run" FAIL | tee -a $(CI_LOGS)/times; \
	done; \
	passed=$$(grep -c ' pass$$' $(CI_LOGS)/times || true); \
	failed=$$(grep -c ' FAIL$$' $(CI_LOGS)/times || true); \
	for part in $$(awk '$$NF == "FAIL" {print $$1}' $(CI_LOGS)/times); do \
	  echo "== last lines of $(CI_LOGS)/$$part.log"; tail -25 $(CI_LOGS)/$$part.log; \
	done; \
	echo "CI took $$(($$(date +%s) - $$(cat $(CI_LOGS)/start))) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$status = 0 -a $$failed = 0

# PARTITION FLOW AND ITS CHECKS
ci-flow: ci-gp
	$(MAKE) --no-print-directory -k -j4 $(CI_FLOW_PARTS)

# Without the metrics reports the floorplan and placement databases are the same, bit for bit.
ci-gp:
	@$(call ci_part,gp,taskset -c $(CI_FLOW_CPUS) $(PART_MAKE) gp SKIP_REPORT_METRICS=1)

ci-check-floorplan:
	@$(call ci_part,check-floorplan,taskset -c $(CI_FLOW_CPUS) $(PART_MAKE) check-floorplan)

ci-early:
	@$(call ci_part,early,taskset -c $(CI_FLOW_CPUS) $(PART_MAKE) early EARLY_OUT=$(CI_LOGS)/signoff)

ci-early-top:
	@$(call ci_part,early-top,taskset -c $(CI_FLOW_CPUS) $(PART_MAKE) early-top EARLY_OUT=$(CI_LOGS)/signoff)

ci-gp-check:
	@$(call ci_part,gp-check,taskset -c $(CI_FLOW_CPUS) $(PART_MAKE) gp-check)

# SIMULATIONS
ci-mutants:
	@$(call ci_part,mutants,taskset -c $(CI_MUTANT_CPUS) $(PART_MAKE) mutants)

BENCH_CHECKS := lock,design,bench

ci-tests:
	$(MAKE) --no-print-directory -k -j$(CI_TEST_JOBS) $(CI_TEST_PARTS)

ci-bench-top:
	@$(call ci_part,bench-top,taskset -c $(CI_TEST_CPUS) signoff run signoff/precoder_top.toml \
	  --only $(BENCH_CHECKS) -j 1 --out $(CI_LOGS)/signoff/bench_top)

ci-bench-partition:
	@$(call ci_part,bench-partition,taskset -c $(CI_TEST_CPUS) signoff run signoff/precoder_partition.toml \
	  --only $(BENCH_CHECKS) -j 1 --out $(CI_LOGS)/signoff/bench_partition)

$(CI_UNIT_PARTS): ci-unit-%:
	@$(call ci_part,unit-$*,if test -x tests/unit/$*/run.sh; then taskset -c $(CI_TEST_CPUS) tests/unit/$*/run.sh; \
	  else echo "no run.sh in tests/unit/$*"; false; fi)

# Coverage is part of CI from RTL freeze on.
ci-coverage:
	@$(call ci_part,coverage,taskset -c $(CI_TEST_CPUS) $(PART_MAKE) coverage)
