# Hand-off views of the engine, one folder a revision under build/handoff

HANDOFF_THREADS ?= 2
export HANDOFF_THREADS

# Base revision
HANDOFF_TOP ?= build/top
HANDOFF_GDS ?= $(HANDOFF_TOP)/final.gds
HANDOFF_LANE ?= build/lane
HANDOFF_POLICY ?= build/policy

# ECO revision: the lane ECO and a top built on its views
HANDOFF_ECO_TOP ?= build/top-lane-eco
HANDOFF_ECO_GDS ?= $(HANDOFF_ECO_TOP)/final.gds
HANDOFF_ECO_LANE ?= build/lane-eco

.PHONY: handoff handoff-eco handoff-check handoff-eco-check

handoff handoff-check: revision_variables = HANDOFF_REVISION=base HANDOFF_TOP=$(HANDOFF_TOP) \
	HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_POLICY=$(HANDOFF_POLICY)

handoff-eco handoff-eco-check: revision_variables = HANDOFF_REVISION=eco HANDOFF_TOP=$(HANDOFF_ECO_TOP) \
	HANDOFF_GDS=$(HANDOFF_ECO_GDS) HANDOFF_LANE=$(HANDOFF_ECO_LANE) HANDOFF_POLICY=$(HANDOFF_POLICY) \
	HANDOFF_HINT="the ECO revision needs the lane ECO (make lane-eco) and the top on its views (make top-lane-eco) in $(HANDOFF_ECO_TOP)"

# Write and check a revision's views
handoff handoff-eco:
	$(revision_variables) flow/lib/handoff.sh

# Check a revision's views again without writing them
handoff-check handoff-eco-check:
	$(revision_variables) flow/lib/handoff.sh --check
