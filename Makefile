# Zeravshan-JRE build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_THREADS ?= 8
export FLOW_HOME PYTHON_EXE FLOW_THREADS
# Each level's stages run at a pinned thread count, since placement and
# routing repeat exactly only at a fixed count: the lane at 4, the policy at
# 6 and the top at 8, as in the recorded runs
LANE_THREADS ?= 4
POLICY_THREADS ?= 6
TOP_THREADS ?= 8
level_threads = $(if $(filter lane,$(1)),$(LANE_THREADS),$(if $(filter policy,$(1)),$(POLICY_THREADS),$(TOP_THREADS)))
STAGE = FLOW_THREADS=$(call level_threads,$(1)) tclsh flow/lib/stage.tcl $(1)
OPENROAD := openroad -exit -no_splash -no_init -threads $(FLOW_THREADS)

.PHONY: synth-lane synth-policy synth-top floorplan-lane floorplan-policy floorplan-top \
	place-lane place-policy place-top abstract-lane abstract-policy flow \
	cts-lane cts-policy route-lane route-policy gds-lane gds-policy views-lane views-policy \
	cts-top route-top gds-top signoff signoff-lane signoff-policy signoff-top bump-sources \
	check-floorplan-lane check-floorplan-policy check-floorplan-top check-floorplan

# Synthesis alone
synth-lane synth-policy synth-top: synth-%:
	$(call STAGE,$*) synth

# Partitions, through global placement; the policy's outline sets the lane's height
floorplan-policy:
	$(call STAGE,policy) synth scan floorplan

floorplan-lane: floorplan-policy
	$(call STAGE,lane) synth scan floorplan

place-policy: floorplan-policy
	$(call STAGE,policy) place report

place-lane: floorplan-lane
	$(call STAGE,lane) place report

abstract-lane: place-lane
	$(call STAGE,lane) abstract

abstract-policy: place-policy
	$(call STAGE,policy) abstract

# Partitions from the clock tree to their hand-off views
cts-lane cts-policy: cts-%: place-%
	$(call STAGE,$*) cts

route-lane route-policy: route-%: cts-%
	$(call STAGE,$*) groute droute finish eco

gds-lane gds-policy: gds-%: route-%
	$(call STAGE,$*) gds

views-lane views-policy: views-%: route-%
	$(call STAGE,$*) views

# Top, on the routed partitions' hand-off views
floorplan-top: views-lane views-policy
	$(call STAGE,top) synth scan floorplan

place-top: floorplan-top
	$(call STAGE,top) place report

cts-top: place-top
	$(call STAGE,top) cts

route-top: cts-top
	$(call STAGE,top) groute droute finish eco

gds-top: route-top
	$(call STAGE,top) gds

flow: gds-lane gds-policy gds-top

# Sign-off of every level, and the project's own checks of what it does not measure
# Each run writes build/signoff/<level>-base, where the top finds each partition's power
signoff-lane signoff-policy signoff-top: signoff-%: gds-%
	signoff run signoff/$*.toml

# Regenerate the top's bump feed points (committed) from its floorplan
bump-sources: floorplan-top
	$(OPENROAD) scripts/bump_sources.tcl

# Both revisions from an empty build folder: every level's flow, the ECO lane
# and the top on its views, signoff run with the release bars on each level
# and revision, then the project's own checks on each revision. The targets
# below follow their inputs, so that make -j3 runs the partitions, the ECO
# lane and the sign-off runs side by side at the pinned thread counts.
SIGNOFF_MODE ?= --release
OWN_CHECK_THREADS ?= 2
RELEASE_RUNS := release-lane release-policy release-lane-eco release-top release-top-eco

RELEASE_CHECKS := release-own-checks release-scan-lane release-scan-policy release-scan-top release-reset
RELEASE_CHECKS_ECO := release-own-checks-eco release-scan-lane-eco

.PHONY: $(RELEASE_RUNS) release-top-lane-eco $(RELEASE_CHECKS) $(RELEASE_CHECKS_ECO)

signoff: $(RELEASE_RUNS) $(RELEASE_CHECKS) $(RELEASE_CHECKS_ECO)

release-lane: gds-lane
	signoff run signoff/lane.toml -j $(LANE_THREADS) $(SIGNOFF_MODE)

release-policy: gds-policy
	signoff run signoff/policy.toml -j 4 $(SIGNOFF_MODE)

release-lane-eco: lane-eco release-lane
	signoff run signoff/lane-eco.toml -j $(ECO_THREADS) --out build/signoff/lane-eco $(SIGNOFF_MODE)

release-top: gds-top bump-sources release-lane release-policy
	signoff run signoff/top.toml -j $(TOP_THREADS) $(SIGNOFF_MODE)

release-top-lane-eco: gds-top lane-eco
	$(MAKE) top-lane-eco

release-top-eco: release-top-lane-eco release-lane-eco release-policy
	signoff run signoff/top-eco.toml -j $(TOP_ECO_THREADS) --out build/signoff/top-eco $(SIGNOFF_MODE)

# Each check is a target of its own, so that make -k runs the others after a miss
release-own-checks: gds-top
	$(MAKE) -k FLOW_THREADS=$(OWN_CHECK_THREADS) check-floorplan own-checks

release-scan-lane release-scan-policy release-scan-top: release-scan-%: gds-top
	scripts/scan_shift.sh $* --netlist build/$*/final.v

release-reset:
	scripts/reset_xcheck.sh

release-own-checks-eco: release-top-lane-eco
	$(MAKE) -k FLOW_THREADS=$(OWN_CHECK_THREADS) own-checks-eco

release-scan-lane-eco: lane-eco
	$(MAKE) scan-lane-eco

# Floorplan and scan targets of each placed level
check-floorplan-lane check-floorplan-policy check-floorplan-top: check-floorplan-%:
	BLOCK=$* $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-lane check-floorplan-policy check-floorplan-top

# Verification and CI targets
include mk/verify.mk

# The project's own checks of what signoff does not measure
include mk/own_checks.mk

# The ECO revision of the lane, a scripted stage on the routed lane
include mk/eco.mk

# Hand-off views of the engine for each revision
include mk/handoff.mk

.PHONY: own-checks
own-checks: flat-timing clock-skew slvt-share long-nets

# The routed ECO stage alone, on a level's finished database
.PHONY: eco-lane eco-policy eco-top
eco-lane eco-policy eco-top: eco-%:
	$(call STAGE,$*) eco

# Layout pictures of each level from its GDS, the top with the partitions in place
.PHONY: pictures
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x34.lef fakeram_256x128.lef fakeregfile_128x64.lef)
pictures:
	for level in lane policy top; do \
	  $(PYTHON_EXE) flow/lib/gds_picture.py build/$$level/final.gds runs/layout/$${level}_gds.png $(PICTURE_LEFS) || exit 1; \
	done
