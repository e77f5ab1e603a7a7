# Sign-off of the function in CI: lock, design, bench, coverage and mutants
CI_SIGNOFF_CORES ?= 6

.PHONY: ci-function
ci: ci-function

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-function
