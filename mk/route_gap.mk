# Global route against detailed route timing

.PHONY: route-gap route-gap-self-test

ROUTE_GAP_BUILD ?= build/ste_top
ROUTE_GAP_LANE ?= $(LANE_DIR)
ROUTE_GAP_CELLS ?= $(CELLS_DIR)
ROUTE_GAP_DIR ?= build/route_gap
ROUTE_GAP_THREADS ?= $(THREADS)

ROUTE_GAP = python3 scripts/route_gap.py --lane-dir $(ROUTE_GAP_LANE) --cells-dir $(ROUTE_GAP_CELLS) \
	--threads $(ROUTE_GAP_THREADS) --hold-margin $(TOP_GRT_HOLD_MARGIN)

route-gap:
	mkdir -p $(ROUTE_GAP_DIR)
	$(ROUTE_GAP) --build $(ROUTE_GAP_BUILD) --out $(ROUTE_GAP_DIR) | tee $(ROUTE_GAP_DIR)/run.log

# A build folder without its routed database must stop the measurement
route-gap-self-test:
	mkdir -p $(ROUTE_GAP_DIR)/self_test/build
	echo "route-gap-self-test: build folder without 7_route.odb"
	for name in 6_cts.odb 7_grt.odb 7_grt.guide; do \
	  ln -sfn $(abspath $(ROUTE_GAP_BUILD))/$$name $(ROUTE_GAP_DIR)/self_test/build/$$name; done
	if $(ROUTE_GAP) --build $(ROUTE_GAP_DIR)/self_test/build --routed-spef $(ROUTE_GAP_BUILD)/reports/7_eco_before.spef \
	  --out $(ROUTE_GAP_DIR)/self_test > $(ROUTE_GAP_DIR)/self_test/missing.log 2>&1; then \
	  echo "route-gap-self-test: FAIL the measurement ran without its routed database"; exit 1; fi
	grep 'FAIL missing input' $(ROUTE_GAP_DIR)/self_test/missing.log
	echo "route-gap-self-test: PASS a missing input stops the measurement"
