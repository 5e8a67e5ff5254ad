# Lane ECO revision on the routed lane

ECO_BASE ?= build/lane
ECO_THREADS ?= 4
ECO_OPENROAD = openroad -exit -no_splash -no_init -threads $(ECO_THREADS)

.PHONY: lane-eco lane-eco-stages signoff-lane-eco scan-lane-eco

# The routed base and the patched RTL copy come first
lane-eco: route-lane eco-rtl
	$(MAKE) lane-eco-stages

# The flow's scripts read and write build/BLOCK and flow/BLOCK/setup.tcl, so
# they run from a scratch root whose flow/lane-eco is the lane's own folder.
# Synthesis takes the patched copy, the patch reads the base database from
# ECO_BASE and writes build/lane-eco, and GDS and views follow as for the lane.
lane-eco-stages:
	mkdir -p build/lane-eco/logs
	root=$$(mktemp -d) && trap 'rm -rf "$$root"' EXIT && \
	mkdir -p "$$root/flow" && \
	ln -s "$(CURDIR)/flow/lib" "$(CURDIR)/flow/lane" "$$root/flow/" && \
	ln -s "$(CURDIR)/flow/lane" "$$root/flow/lane-eco" && \
	ln -s "$(CURDIR)/constraints" "$(CURDIR)/rtl" "$(CURDIR)/build" "$$root/" && \
	cd "$$root" && \
	export RTL_FILES="$$(ls $(ECO_DIR)/rtl/common/*.sv $(ECO_DIR)/rtl/lane/*.sv | grep -v '_model\.sv$$' | LC_ALL=C sort | tr '\n' ' ')" && \
	FLOW_THREADS=$(ECO_THREADS) tclsh flow/lib/stage.tcl lane-eco synth && \
	echo "stage: lane-eco patch started $$(date -u +%H:%M:%S), log in build/lane-eco/logs/patch.log" && \
	start=$$(date +%s) && \
	if BLOCK=lane-eco ECO_BASE=$(ECO_BASE) timeout 5400 $(ECO_OPENROAD) flow/lane/eco.tcl \
	    > build/lane-eco/logs/patch.log 2>&1; then \
	  grep -E '^(eco|guard):|ERROR' build/lane-eco/logs/patch.log; \
	else \
	  grep -E '^(eco|guard):|ERROR' build/lane-eco/logs/patch.log; tail -n 20 build/lane-eco/logs/patch.log; \
	  echo "stage: lane-eco patch FAILED, see build/lane-eco/logs/patch.log"; exit 1; \
	fi && \
	echo "stage: lane-eco patch done in $$(( $$(date +%s) - start )) s" && \
	FLOW_THREADS=$(ECO_THREADS) VIEW_DIR=build/lane-eco/views tclsh flow/lib/stage.tcl lane-eco gds views

# Sign-off of the ECO'd lane, and the scan shift through every chain of its netlist
signoff-lane-eco:
	signoff run signoff/lane-eco.toml -j $(ECO_THREADS) --out build/signoff/lane-eco

# The shift's work folder is named after the netlist, so a copy under its own
# name keeps the base lane's build/dft/lane-final apart
scan-lane-eco:
	cp build/lane-eco/final.v build/lane-eco/lane_eco.v
	scripts/scan_shift.sh lane --netlist build/lane-eco/lane_eco.v
