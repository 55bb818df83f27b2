# Idle power and flat timing

.PHONY: idle-power idle-power-self-test power-groups power-groups-self-test flat-timing flat-timing-self-test flat-shift-hold flat-shift-hold-self-test

# Final netlists and parasitics of both levels
# Set PARASITICS=0 to time or measure a netlist without a SPEF, and
# TREE_BUILT=0 for one without a clock tree (a placed netlist).
FINAL_TOP_NETLIST ?= build/ste_top/8_final.v
FINAL_LANE_NETLIST ?= build/ste_lane/8_final.v
SIGNOFF_TOP_RUN ?= build/signoff/ste_top
SIGNOFF_LANE_RUN ?= build/signoff/ste_lane
TOP_SPEF_SS ?= $(SIGNOFF_TOP_RUN)/parasitics/SS.spef
TOP_SPEF_TT ?= $(SIGNOFF_TOP_RUN)/parasitics/TT.spef
TOP_SPEF_FF ?= $(SIGNOFF_TOP_RUN)/parasitics/FF.spef
LANE_SPEF_SS ?= $(SIGNOFF_LANE_RUN)/parasitics/SS.spef
LANE_SPEF_TT ?= $(SIGNOFF_LANE_RUN)/parasitics/TT.spef
LANE_SPEF_FF ?= $(SIGNOFF_LANE_RUN)/parasitics/FF.spef
PARASITICS ?= 1
TREE_BUILT ?= 1
top_spef = $(if $(filter 1,$(PARASITICS)),$(TOP_SPEF_$(1)),none)
lane_spef = $(if $(filter 1,$(PARASITICS)),$(LANE_SPEF_$(1)),none)

# Idle power at the power check's corner (typical)
IDLE_POWER = python3 scripts/idle_power.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	--top-spef $(call top_spef,TT) --lane-spef $(call lane_spef,TT) --tree-built $(TREE_BUILT) \
	--corner TT --threads $(THREADS) --bench build/power/bench

idle-power:
	mkdir -p build/power
	$(IDLE_POWER) --out build/power/run | tee build/power/idle_power.log

# The lane clock gates forced open in the idle window must break the limit
# The run must end in a measured ratio above the limit. A run that stops
# earlier, on the bench or on too few annotated pins, fails the self-test too.
idle-power-self-test:
	mkdir -p build/power
	$(IDLE_POWER) --out build/power/gates_open --gates-open | tee build/power/self_test.log || true
	ratio=$$(sed -n 's/^idle_power_ratio: FAIL ratio \([0-9.]*\).*/\1/p' build/power/self_test.log); \
	  if [ -z "$$ratio" ]; then echo "idle-power-self-test: FAIL no measured ratio with the gates open"; exit 1; fi; \
	  if ! python3 -c "import sys; sys.exit(0 if $$ratio > 0.15 else 1)"; then \
	    echo "idle-power-self-test: FAIL forced-open gates give ratio $$ratio, within the limit"; exit 1; fi; \
	  echo "idle-power-self-test: PASS forced-open gates give ratio $$ratio, so the check fails as it must"

# Power by group and level in both windows
# The activity is the one that make idle-power recorded, so the bench is not
# run again. Point POWER_ACTIVITY at another run's folder to measure that.
POWER_ACTIVITY ?= build/power/run

power-groups:
	mkdir -p build/power
	$(IDLE_POWER) --groups --activity $(POWER_ACTIVITY) --out build/power/groups | tee build/power/groups.log

# A missing top SPEF must stop the measurement
power-groups-self-test:
	mkdir -p build/power
	rm -f build/power/missing.spef
	status=0; \
	python3 scripts/idle_power.py --top-netlist $(FINAL_TOP_NETLIST) --lane-netlist $(FINAL_LANE_NETLIST) \
	  --top-spef build/power/missing.spef --lane-spef $(call lane_spef,TT) --tree-built $(TREE_BUILT) \
	  --corner TT --threads $(THREADS) --groups --activity $(POWER_ACTIVITY) --out build/power/groups_self_test \
	  > build/power/groups_self_test.log 2>&1 || status=$$?; \
	grep 'FAIL' build/power/groups_self_test.log | head -2; \
	if [ $$status = 0 ] || grep -q '^idle_power: group ' build/power/groups_self_test.log; then \
	  echo "power-groups-self-test: FAIL a missing SPEF gave power by group"; exit 1; fi; \
	echo "power-groups-self-test: PASS a missing SPEF stops the measurement with status $$status, as it must"

# Flat timing, one corner a session
FLAT_TIMING = SIGNOFF_MODE=func TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) \
	TREE_BUILT=$(TREE_BUILT) sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p build/flat
	status=0; \
	echo "flat_timing: SS session, log in build/flat/SS.log"; \
	CORNER=SS TOP_SPEF=$(call top_spef,SS) LANE_SPEF=$(call lane_spef,SS) PERIOD_PS= \
	  $(FLAT_TIMING) > build/flat/SS.log 2>&1 || status=1; \
	grep '^flat_timing:' build/flat/SS.log; \
	echo "flat_timing: FF session, log in build/flat/FF.log"; \
	CORNER=FF TOP_SPEF=$(call top_spef,FF) LANE_SPEF=$(call lane_spef,FF) PERIOD_PS= \
	  $(FLAT_TIMING) > build/flat/FF.log 2>&1 || status=1; \
	grep '^flat_timing:' build/flat/FF.log; \
	if [ $$status = 0 ]; then echo "flat_timing: PASS at SS and FF"; else echo "flat_timing: FAIL at SS or FF"; fi; \
	exit $$status

# Hold of the scan shift paths in place, at FF and SS
# The lanes' own scan shift paths keep a smaller hold margin than their
# functional paths (flow/grt.tcl). This run times them, and the top's, with
# both levels' netlists and sign-off parasitics, and judges every scan
# input. It is part of make signoff.
FLAT_SHIFT_HOLD = TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) \
	TREE_BUILT=$(TREE_BUILT) sta -no_init -no_splash -exit scripts/flat_shift_hold.tcl

flat-shift-hold:
	mkdir -p build/flat
	status=0; \
	CORNER=FF TOP_SPEF=$(call top_spef,FF) LANE_SPEF=$(call lane_spef,FF) $(FLAT_SHIFT_HOLD) > build/flat/shift_FF.log 2>&1 || status=1; \
	grep '^flat_shift_hold:' build/flat/shift_FF.log; \
	CORNER=SS TOP_SPEF=$(call top_spef,SS) LANE_SPEF=$(call lane_spef,SS) $(FLAT_SHIFT_HOLD) > build/flat/shift_SS.log 2>&1 || status=1; \
	grep '^flat_shift_hold:' build/flat/shift_SS.log; \
	exit $$status

# A hold uncertainty of 60 ps in place of 8 must fail at FF
flat-shift-hold-self-test:
	mkdir -p build/flat
	CORNER=FF TOP_SPEF=$(call top_spef,FF) LANE_SPEF=$(call lane_spef,FF) HOLD_UNCERTAINTY_PS=60 \
	  $(FLAT_SHIFT_HOLD) > build/flat/shift_self_test.log 2>&1 || true
	grep '^flat_shift_hold:' build/flat/shift_self_test.log
	grep -q '^flat_shift_hold: FAIL FF' build/flat/shift_self_test.log
	grep -q ', [1-9][0-9]* negative$$' build/flat/shift_self_test.log
	@echo "flat-shift-hold-self-test: a 60 ps hold uncertainty fails, as it must"

# A 700 ps clock must fail setup at the slow corner
flat-timing-self-test:
	mkdir -p build/flat
	CORNER=SS TOP_SPEF=$(call top_spef,SS) LANE_SPEF=$(call lane_spef,SS) PERIOD_PS=700 \
	  $(FLAT_TIMING) > build/flat/self_test.log 2>&1 || true
	grep '^flat_timing:' build/flat/self_test.log
	grep -q '^flat_timing: FAIL SS setup WNS -' build/flat/self_test.log
	echo "flat-timing-self-test: a 700 ps clock fails setup, as it must"
