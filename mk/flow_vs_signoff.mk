# Flow against sign-off timing

.PHONY: flow-vs-signoff flow-vs-signoff-self-test

COMPARE_ODB ?= build/ste_top/7_eco.odb
COMPARE_FLOW_SPEF ?= build/ste_top/reports/7_eco_after.spef
COMPARE_SIGNOFF_SPEF_SS ?= build/signoff/ste_top/parasitics/SS.spef
COMPARE_SIGNOFF_SPEF_FF ?= build/signoff/ste_top/parasitics/FF.spef
COMPARE_LANE_VIEWS ?= build/ste_lane/views
COMPARE_DIR ?= build/flow_vs_signoff

COMPARE = python3 scripts/flow_vs_signoff.py --odb $(COMPARE_ODB) --signoff-spef-ss $(COMPARE_SIGNOFF_SPEF_SS) \
	--signoff-spef-ff $(COMPARE_SIGNOFF_SPEF_FF) --lane-views $(COMPARE_LANE_VIEWS) --threads $(THREADS)

flow-vs-signoff:
	mkdir -p $(COMPARE_DIR)
	$(COMPARE) --flow-spef $(COMPARE_FLOW_SPEF) --out $(COMPARE_DIR)/run | tee $(COMPARE_DIR)/run.log

# A missing SPEF and an unknown endpoint must each stop the comparison
flow-vs-signoff-self-test:
	mkdir -p $(COMPARE_DIR)/self_test
	echo "flow-vs-signoff-self-test: missing flow SPEF"
	if $(COMPARE) --flow-spef $(COMPARE_DIR)/self_test/missing.spef --out $(COMPARE_DIR)/self_test \
	  > $(COMPARE_DIR)/self_test/missing.log 2>&1; then \
	  echo "flow-vs-signoff-self-test: FAIL the comparison ran without its SPEF"; exit 1; fi
	grep 'FAIL missing input' $(COMPARE_DIR)/self_test/missing.log
	echo "flow-vs-signoff-self-test: unknown endpoint"
	printf 'max\t*\tu_lane9/prow_data[8]\n' > $(COMPARE_DIR)/self_test/unknown.txt
	if WAY=signoff CORNER=SS ODB=$(COMPARE_ODB) SPEF=$(COMPARE_SIGNOFF_SPEF_SS) LANE_DIR=$(COMPARE_LANE_VIEWS)/.. \
	  PATHS=$(COMPARE_DIR)/self_test/unknown.txt WORST=0 OUT=$(COMPARE_DIR)/self_test/unknown \
	  $(OPENROAD) scripts/flow_vs_signoff.tcl > $(COMPARE_DIR)/self_test/unknown.log 2>&1; then \
	  echo "flow-vs-signoff-self-test: FAIL an unknown endpoint was accepted"; exit 1; fi
	grep 'FAIL no path' $(COMPARE_DIR)/self_test/unknown.log
	echo "flow-vs-signoff-self-test: PASS both bad inputs stop the comparison"
