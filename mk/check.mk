# LANDING CHECKS
.PHONY: check bench mutants

check:
	bash scripts/check.sh

bench:
	signoff run signoff/rre_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/rre_top.toml --only mutants --out build/signoff/mutants_top
