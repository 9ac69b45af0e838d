# TESTS
.PHONY: unit bench bench-partition mutants mutants-partition coverage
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

# The partition's own draw takes 15 to 20 minutes, so CI leaves it out.
mutants-partition:
	signoff run signoff/precoder_partition.toml --only mutants --out build/signoff/mutants_partition

# Both levels run even when the first fails, so that one run gives both sets of figures.
coverage:
	status=0; \
	signoff run signoff/precoder_top.toml --only coverage --out build/signoff/coverage_top || status=1; \
	signoff run signoff/precoder_partition.toml --only coverage --out build/signoff/coverage_partition || status=1; \
	exit $$status
