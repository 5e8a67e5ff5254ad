# Own checks: flat timing, clock skew, Vt share

STA := sta -no_splash -exit -threads $(FLOW_THREADS)
OWN_CORNERS := SS TT FF
FLAT_TARGETS := flat-timing-SS flat-timing-FF
PARTITION_SKEW_TARGETS := $(foreach level,lane policy,$(addprefix clock-skew-$(level)-,$(OWN_CORNERS)))
TOP_SKEW_TARGETS := $(addprefix clock-skew-top-,$(OWN_CORNERS))
SLVT_TARGETS := slvt-share-lane slvt-share-policy slvt-share-top

.PHONY: flat-timing clock-skew slvt-share long-nets $(FLAT_TARGETS) $(PARTITION_SKEW_TARGETS) $(TOP_SKEW_TARGETS) $(SLVT_TARGETS)

# Views run first, so that the flat run prints both
flat-timing: $(FLAT_TARGETS)

# Run the flat session after a views miss as well, so that a miss in either
# is reported, and fail the target on either one
$(FLAT_TARGETS): flat-timing-%:
	CORNER=$* FLAT_MODE=views $(STA) scripts/flat_timing.tcl; views=$$?; \
	CORNER=$* FLAT_MODE=flat $(STA) scripts/flat_timing.tcl && exit $$views

clock-skew: $(PARTITION_SKEW_TARGETS) $(TOP_SKEW_TARGETS)

$(PARTITION_SKEW_TARGETS): clock-skew-%:
	LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(OPENROAD) scripts/clock_skew.tcl

$(TOP_SKEW_TARGETS): clock-skew-top-%:
	LEVEL=top CORNER=$* $(STA) scripts/clock_skew.tcl

slvt-share: $(SLVT_TARGETS)

$(SLVT_TARGETS): slvt-share-%:
	LEVEL=$* $(OPENROAD) scripts/slvt_share.tcl

# Every top net of 100 um or more, with its slew at SS
long-nets:
	NET_DB=build/top/final.odb NET_LENGTHS=build/own-checks/net_lengths.txt openroad -python -exit -no_splash scripts/net_lengths.py
	$(OPENROAD) scripts/long_nets.tcl

# The same checks on the ECO revision: the ECO lane in all four lane places of
# the base top, whose own database, netlist and parasitics the ECO keeps
ECO_OWN_DIR ?= build/own-checks/eco
ECO_OWN = OWN_CHECKS_DIR=$(ECO_OWN_DIR) LANE_DB=$(TOP_ECO_LANE)/final.odb LANE_NETLIST=$(TOP_ECO_LANE)/final.v \
	LANE_SPEF=$(TOP_ECO_LANE)/final.spef LANE_VIEWS=$(TOP_ECO_LANE)/views TOP_DB=$(TOP_ECO_DIR)/final.odb \
	TOP_NETLIST=$(TOP_ECO_DIR)/final.v TOP_SPEF=$(TOP_ECO_DIR)/final.spef
ECO_FLAT_TARGETS := $(addprefix flat-timing-eco-,SS FF)
ECO_SKEW_TARGETS := $(addprefix clock-skew-lane-eco-,$(OWN_CORNERS)) $(addprefix clock-skew-top-eco-,$(OWN_CORNERS))

.PHONY: own-checks-eco slvt-share-lane-eco $(ECO_FLAT_TARGETS) $(ECO_SKEW_TARGETS)

own-checks-eco: $(ECO_FLAT_TARGETS) $(ECO_SKEW_TARGETS) slvt-share-lane-eco

$(ECO_FLAT_TARGETS): flat-timing-eco-%:
	$(ECO_OWN) CORNER=$* FLAT_MODE=views $(STA) scripts/flat_timing.tcl; views=$$?; \
	$(ECO_OWN) CORNER=$* FLAT_MODE=flat $(STA) scripts/flat_timing.tcl && exit $$views

$(addprefix clock-skew-lane-eco-,$(OWN_CORNERS)): clock-skew-lane-eco-%:
	$(ECO_OWN) LEVEL=lane CORNER=$* $(OPENROAD) scripts/clock_skew.tcl

$(addprefix clock-skew-top-eco-,$(OWN_CORNERS)): clock-skew-top-eco-%:
	$(ECO_OWN) LEVEL=top CORNER=$* $(STA) scripts/clock_skew.tcl

slvt-share-lane-eco:
	$(ECO_OWN) LEVEL=lane $(OPENROAD) scripts/slvt_share.tcl
