# Verification targets: vectors, bench, sign-off runs

PYTHON ?= python3
LEVELS := lane policy top

.PHONY: vectors vectors-check bench model-selftest rules-load signoff-bench signoff-early ci

# Regenerate the reference model's vectors of both revisions
vectors:
	$(PYTHON) model/make_vectors.py
	$(PYTHON) model/make_vectors.py --eco

# Fail when the committed vectors differ from what the model writes now
vectors-check:
	rm -rf build/vectors-check
	mkdir -p build/vectors-check
	cp -r tests/cases build/vectors-check/committed
	$(PYTHON) model/make_vectors.py
	$(PYTHON) model/make_vectors.py --eco
	diff -r -q build/vectors-check/committed tests/cases

model-selftest:
	$(PYTHON) model/selftest.py

rules-load:
	$(PYTHON) model/rules.py --random 8192 --seed 1

bench:
	scripts/run_bench.sh

# Lock, design and bench of every level; coverage and mutants ride on the top
signoff-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-ci/$$level || exit 1; \
	done

# Everything that CI runs on a landing
ci:
	scripts/ci.sh
