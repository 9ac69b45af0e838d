# PARTITION ECO
# The frozen sources stay as they are, so that make still rebuilds the frozen database. The ECO's sources
# are a copy with the patches of eco/ applied, every case of tb/gen_cases.py regenerated at the ECO's
# arithmetic, and the ECO's own cases from eco/cases.
ECO_SRC := $(BUILD)/eco/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES := $(ECO_RTL_PATCH) eco/model.patch eco/tb.patch eco/design.patch
ECO_OUTPUT_STAGE := rtl/partition/prc_output_stage.v
ECO_CONFIG ?= $(firstword $(wildcard signoff/precoder_partition_eco.toml) eco/precoder_partition_eco.toml.draft)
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
