# CI
.PHONY: ci early early-top
early: $(GP_STAMP)
	signoff run signoff/precoder_partition.toml --early $(GP_ODB) --out build/signoff/early_partition

early-top:
	$(MAKE) --no-print-directory views-early
	$(MAKE) --no-print-directory top-synth TOP_VIEWS=$(EARLY_VIEWS) TOP_WORK=$(BUILD)/flow/top_early
	signoff run signoff/precoder_top.toml --early $(BUILD)/flow/top_early/results/asap7/precoder_top/base/1_2_yosys.v \
	  --out build/signoff/early_top

ci: unit
	signoff run signoff/precoder_top.toml --only lock,design,bench --out build/signoff/ci_bench_top
	signoff run signoff/precoder_partition.toml --only lock,design,bench --out build/signoff/ci_bench_partition
	$(MAKE) --no-print-directory mutants check-floorplan early early-top
