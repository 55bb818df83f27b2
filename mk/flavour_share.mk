# Flavour share and leakage

.PHONY: flavour-share flavour-share-self-test

FLAVOUR_SHARE = sta -no_init -no_splash -exit scripts/flavour_share.tcl

# Cells by flavour and leakage at TT, each level from its final netlist
flavour-share:
	mkdir -p build/flavour
	TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) TOP_SPEF=none \
	  $(FLAVOUR_SHARE) > build/flavour/share.log 2>&1 || { grep '^flavour_share: \|^Error' build/flavour/share.log; exit 1; }
	grep '^flavour_share: ' build/flavour/share.log

# A lane netlist with a cell of no known flavour must fail
flavour-share-self-test:
	mkdir -p build/flavour
	sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_X /' $(FINAL_LANE_NETLIST) > build/flavour/unknown_flavour_lane.v
	grep -q '_ASAP7_75t_X ' build/flavour/unknown_flavour_lane.v
	status=0; \
	TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=build/flavour/unknown_flavour_lane.v TOP_SPEF=none \
	  $(FLAVOUR_SHARE) > build/flavour/self_test.log 2>&1 || status=$$?; \
	grep '^flavour_share: FAIL\|^Error' build/flavour/self_test.log | head -3; \
	if [ $$status = 0 ]; then echo "flavour-share-self-test: FAIL a cell of no known flavour passed"; exit 1; fi; \
	echo "flavour-share-self-test: PASS a cell of no known flavour fails with status $$status, as it must"
