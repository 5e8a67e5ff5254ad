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
# The views are written only when M6 and above equal the base's shape for
# shape, since the top blocks M6 at the base lane's shapes alone.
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
	if BLOCK=lane-eco ECO_BASE=$(ECO_BASE) FLOW_THREADS=$(ECO_THREADS) timeout 5400 $(ECO_OPENROAD) flow/lane/eco.tcl \
	    > build/lane-eco/logs/patch.log 2>&1; then \
	  grep -E '^(eco|guard):|ERROR' build/lane-eco/logs/patch.log; \
	else \
	  grep -E '^(eco|guard):|ERROR' build/lane-eco/logs/patch.log; tail -n 20 build/lane-eco/logs/patch.log; \
	  echo "stage: lane-eco patch FAILED, see build/lane-eco/logs/patch.log"; exit 1; \
	fi && \
	echo "stage: lane-eco patch done in $$(( $$(date +%s) - start )) s" && \
	if openroad -python -exit -no_splash "$(CURDIR)/scripts/compare_layers.py" $(ECO_BASE)/final.odb \
	    build/lane-eco/final.odb --layers M6 M7 M8 M9 > build/lane-eco/logs/layers.log 2>&1; then \
	  grep '^layers:' build/lane-eco/logs/layers.log; \
	else \
	  tail -n 30 build/lane-eco/logs/layers.log; echo "stage: lane-eco differs from ECO_BASE on M6 or above, no views written"; exit 1; \
	fi && \
	FLOW_THREADS=$(ECO_THREADS) VIEW_DIR=build/lane-eco/views tclsh flow/lib/stage.tcl lane-eco gds views

# Sign-off of the ECO'd lane, and the scan shift through every chain of its netlist
signoff-lane-eco:
	signoff run signoff/lane-eco.toml -j $(ECO_THREADS) --out build/signoff/lane-eco

# The shift's work folder is named after the netlist, so a copy under its own
# name keeps the base lane's build/dft/lane-final apart
scan-lane-eco:
	cp build/lane-eco/final.v build/lane-eco/lane_eco.v
	scripts/scan_shift.sh lane --netlist build/lane-eco/lane_eco.v

# Engine top on the ECO lane

TOP_ECO_BASE ?= build/top
TOP_ECO_LANE ?= build/lane-eco
TOP_ECO_DIR ?= build/top-lane-eco
TOP_ECO_THREADS ?= 6

.PHONY: top-lane-eco signoff-top-eco

# The ECO keeps the lane's pins, outline and clock tree, so the base top's
# routed database is copied as it is and only the GDS takes the ECO lane.
# gds.tcl reads each partition from build/LEVEL, so it runs from a scratch
# root whose build/lane is the ECO lane. The check that follows fails when
# the ECO lane has M6 shapes that the base top was not routed around, since
# the top's M6 wires cross the lanes between the base lane's own shapes.
top-lane-eco:
	mkdir -p $(TOP_ECO_DIR)/logs
	for kind in odb def v spef; do \
	  cp $(TOP_ECO_BASE)/final.$$kind $(TOP_ECO_DIR)/final.$$kind || exit 1; \
	done
	root=$$(mktemp -d) && trap 'rm -rf "$$root"' EXIT && \
	mkdir -p "$$root/flow" "$$root/build" && \
	ln -s "$(CURDIR)/flow/lib" "$$root/flow/lib" && \
	ln -s "$(CURDIR)/flow/top" "$$root/flow/top-lane-eco" && \
	ln -s "$(abspath $(TOP_ECO_DIR))" "$$root/build/top-lane-eco" && \
	ln -s "$(abspath $(TOP_ECO_LANE))" "$$root/build/lane" && \
	ln -s "$(CURDIR)/build/policy" "$$root/build/policy" && \
	cd "$$root" && tclsh flow/lib/gds.tcl top-lane-eco
	$(PYTHON_EXE) flow/lib/top_eco_gds_check.py $(TOP_ECO_DIR)/final.gds $(TOP_ECO_LANE)/final.gds build/lane/final.gds \
	    --m6 build/lane/views/jre_lane_m6.txt $(TOP_ECO_LANE)/views/jre_lane_m6.txt

# Sign-off of the ECO top
signoff-top-eco:
	signoff run signoff/top-eco.toml -j $(TOP_ECO_THREADS) --out build/signoff/top-eco
