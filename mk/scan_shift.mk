# Scan shift simulation

LANE_NETLIST ?= build/ste_lane/8_final.v
TOP_NETLIST ?= build/ste_top/8_final.v
SCAN_MARGIN ?= 256
SCAN_DIR := build/scan_shift
SCAN_MODELS := $(wildcard $(XRESET_CELLS)/asap7sc7p5t_*.v) $(XRESET_CELLS)/empty.v
SCAN_TRACE = python3 scripts/scan_chains.py --cells $(XRESET_CELLS) $(addprefix --macro ,$(wildcard tb/models/fakeram*.v))

.PHONY: scan-shift scan-shift-ste_lane scan-shift-ste_top scan-shift-self-test

# Copy the kit's cell models, with an L flavour of each
# Every flop and latch output is given 10 ps, one step of the models'
# precision. The clock tree has no delay here, so without it a flop whose
# clock passes more buffers and gates than its neighbour's takes the
# neighbour's new bit on the same edge, as at the lite_clk to clk step of
# top chain 2.
$(SCAN_DIR)/cells.stamp: $(SCAN_MODELS) mk/scan_shift.mk
	mkdir -p $(SCAN_DIR)/cells
	for file in $(SCAN_MODELS); do \
	  sed 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.01 (\2, \3);/' $$file \
	    > $(SCAN_DIR)/cells/R_$$(basename $$file); \
	  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' $(SCAN_DIR)/cells/R_$$(basename $$file) \
	    > $(SCAN_DIR)/cells/L_$$(basename $$file); \
	done
	count=$$(cat $(SCAN_DIR)/cells/R_*.v | grep -c '^\s*buf #0.01 (Q'); \
	echo "scan_shift: $$count flop and latch models with a 10 ps output delay"; \
	[ $$count -gt 0 ]
	touch $@

# Trace and shift one level
# A broken chain still lets the others shift, so the trace's failure is
# ignored here and judged from its log by scan-shift.
scan-shift-ste_lane: SCAN_NETLISTS = $(LANE_NETLIST)
scan-shift-ste_lane: SCAN_TOP = 0
scan-shift-ste_lane: $(LANE_NETLIST)
scan-shift-ste_top: SCAN_NETLISTS = $(LANE_NETLIST) $(TOP_NETLIST)
scan-shift-ste_top: SCAN_TOP = 1
scan-shift-ste_top: $(LANE_NETLIST) $(TOP_NETLIST)
scan-shift-ste_lane scan-shift-ste_top: scan-shift-%: $(SCAN_DIR)/cells.stamp
	mkdir -p $(SCAN_DIR)/$*
	rm -f $(SCAN_DIR)/$*/chains.txt $(SCAN_DIR)/$*/*.log
	-$(SCAN_TRACE) --top $* --table $(SCAN_DIR)/$*/chains.txt $(SCAN_NETLISTS) | tee $(SCAN_DIR)/$*/trace.log
	@echo "scan_shift: compiling $* from $(SCAN_NETLISTS)"
	iverilog -g2012 -P ste_scan_shift_tb.TOP=$(SCAN_TOP) -s ste_scan_shift_tb -o $(SCAN_DIR)/$*/shift.vvp \
	  $(SCAN_NETLISTS) $(SCAN_DIR)/cells/*.v tb/models/fakeram*.v tb/ste_scan_shift_tb.sv \
	  > $(SCAN_DIR)/$*/compile.log 2>&1 || { cat $(SCAN_DIR)/$*/compile.log; exit 1; }
	start=$$(date +%s); \
	vvp -n $(SCAN_DIR)/$*/shift.vvp +chains=$(SCAN_DIR)/$*/chains.txt +margin=$(SCAN_MARGIN) | tee $(SCAN_DIR)/$*/shift.log; \
	echo "scan_shift: $* simulated in $$(( $$(date +%s) - start )) s"

# Every chain of both levels
# The levels run side by side because the top alone takes about nine minutes.
scan-shift:
	rm -f $(SCAN_DIR)/ste_lane/*.log $(SCAN_DIR)/ste_top/*.log
	-$(MAKE) --no-print-directory -j2 -Oline scan-shift-ste_lane scan-shift-ste_top
	@verdict=PASS; \
	for level in ste_lane ste_top; do \
	  grep -q "^scan_chains: $$level PASS" $(SCAN_DIR)/$$level/trace.log || verdict=FAIL; \
	  grep -q "^scan_shift: $$level PASS" $(SCAN_DIR)/$$level/shift.log || verdict=FAIL; \
	  grep -h "^scan_chains: $$level: .*scan flops\|FAIL\|PASS" $(SCAN_DIR)/$$level/trace.log $(SCAN_DIR)/$$level/shift.log || true; \
	done; \
	echo "scan_shift: $$verdict"; \
	[ $$verdict = PASS ]

# The check on two damaged copies of the lane netlist
# Swapped SI pins must fail the trace. A scan enable tied low leaves the
# chain whole, so only the simulation can catch it.
scan-shift-self-test: $(LANE_NETLIST) $(SCAN_DIR)/cells.stamp
	mkdir -p $(SCAN_DIR)/self_test
	$(SCAN_TRACE) --top ste_lane --break swap --output $(SCAN_DIR)/self_test/swap.v $(LANE_NETLIST)
	$(SCAN_TRACE) --top ste_lane --table $(SCAN_DIR)/self_test/swap.txt $(SCAN_DIR)/self_test/swap.v \
	  | tee $(SCAN_DIR)/self_test/swap.log || true
	grep -q "^scan_chains: ste_lane chain 0: broken, starts at scan_in\[1\]" $(SCAN_DIR)/self_test/swap.log
	grep -q "^scan_chains: ste_lane FAIL" $(SCAN_DIR)/self_test/swap.log

	$(SCAN_TRACE) --top ste_lane --break enable --output $(SCAN_DIR)/self_test/enable.v $(LANE_NETLIST)
	$(SCAN_TRACE) --top ste_lane --table $(SCAN_DIR)/self_test/enable.txt $(SCAN_DIR)/self_test/enable.v \
	  | tee $(SCAN_DIR)/self_test/enable.log || true
	grep -q "^scan_chains: ste_lane chain 1: [0-9]* stages" $(SCAN_DIR)/self_test/enable.log
	iverilog -g2012 -P ste_scan_shift_tb.TOP=0 -s ste_scan_shift_tb -o $(SCAN_DIR)/self_test/enable.vvp \
	  $(SCAN_DIR)/self_test/enable.v $(SCAN_DIR)/cells/*.v tb/models/fakeram*.v tb/ste_scan_shift_tb.sv \
	  > $(SCAN_DIR)/self_test/compile.log 2>&1 || { cat $(SCAN_DIR)/self_test/compile.log; exit 1; }
	vvp -n $(SCAN_DIR)/self_test/enable.vvp +chains=$(SCAN_DIR)/self_test/enable.txt +margin=$(SCAN_MARGIN) \
	  | tee $(SCAN_DIR)/self_test/enable_shift.log
	grep -Eq "^scan_shift: ste_lane chain 1: .*([1-9][0-9]* mismatches|[1-9][0-9]* unknown)" $(SCAN_DIR)/self_test/enable_shift.log
	grep -q "^scan_shift: ste_lane FAIL" $(SCAN_DIR)/self_test/enable_shift.log
	$(SCAN_TRACE) --top ste_top --table $(SCAN_DIR)/self_test/gate_good.txt tests/cases/scan_gate/good.v \
	  | tee $(SCAN_DIR)/self_test/gate_good.log
	$(SCAN_TRACE) --top ste_top --table $(SCAN_DIR)/self_test/gate_bad.txt tests/cases/scan_gate/bad.v \
	  | tee $(SCAN_DIR)/self_test/gate_bad.log || true
	grep -q "^scan_chains: ste_top chain 0: broken, .*u_gate_in is an AND gate without test_mode" $(SCAN_DIR)/self_test/gate_bad.log
	grep -q "^scan_chains: ste_top FAIL" $(SCAN_DIR)/self_test/gate_bad.log
	@echo "scan_shift: self-test PASS, both damaged netlists fail, and a chain gated on scan_en in place of test_mode breaks"
