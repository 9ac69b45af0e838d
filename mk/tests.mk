# TESTS
.PHONY: unit bench bench-partition mutants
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

