# Verification targets: vectors, bench, sign-off runs

PYTHON ?= python3
LEVELS := lane policy top

.PHONY: vectors vectors-check bench model-selftest hash-collisions rules-load signoff-bench signoff-early ci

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

# Count key hash collisions over whole key sets, against the specification's claims
hash-collisions:
	cd model && $(PYTHON) hash_collisions.py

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

# ECO revision of the lane: rtl/ stays the base, and the patch goes on a copy
ECO_DIR ?= build/eco
ECO_BENCH_OUT ?= $(ECO_DIR)/tb
ECO_SOURCES = $(addprefix $(ECO_DIR)/rtl/,common/*.sv lane/*.sv policy/*.sv top/*.sv models/*.sv) tb/*.sv

.PHONY: eco-rtl bench-eco

# Copy the RTL and patch the lane; patch needs a real path, since build/ may be a link
eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d "$$(realpath $(ECO_DIR))" < eco/lane.patch

# Play every run of the ECO vectors on the patched copy
bench-eco: eco-rtl
	BENCH_OUT=$(ECO_BENCH_OUT) BENCH_SOURCES="$(ECO_SOURCES)" scripts/run_bench.sh --cases tests/cases/eco
