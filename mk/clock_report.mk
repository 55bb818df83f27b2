# Clock network report

.PHONY: clock-report clock-report-self-test

CLOCK_REPORT = SIGNOFF_MODE=func LANE_NETLIST=$(FINAL_LANE_NETLIST) sta -no_init -no_splash -exit scripts/clock_report.tcl

# Flat clock arrivals, stages and clock cells, one corner a session
clock-report:
	mkdir -p build/clock
	for corner in SS TT FF; do \
	  echo "clock_report: $$corner session, log in build/clock/$$corner.log"; \
	  CORNER=$$corner TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	    TOP_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/$$corner.spef LANE_SPEF=$(SIGNOFF_LANE_RUN)/parasitics/$$corner.spef \
	    $(CLOCK_REPORT) > build/clock/$$corner.log 2>&1 || { grep '^clock_report: \|^Error' build/clock/$$corner.log; exit 1; }; \
	  grep '^clock_report: [a-z]' build/clock/$$corner.log; \
	done

# A top netlist whose clk port drives nothing must fail
# The trunk's first buffer is fed from a new undriven net, so that no
# register has a clock arrival.
clock-report-self-test:
	mkdir -p build/clock
	sed -e 's/\.A(clk),/.A(clk_cut),/' -e 's/^ input clk;$$/ input clk;\n wire clk_cut;/' $(FINAL_TOP_NETLIST) > build/clock/no_clock_top.v
	grep -q 'clk_cut' build/clock/no_clock_top.v
	status=0; \
	CORNER=TT TOP_NETLIST=build/clock/no_clock_top.v \
	  TOP_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/TT.spef LANE_SPEF=$(SIGNOFF_LANE_RUN)/parasitics/TT.spef \
	  $(CLOCK_REPORT) > build/clock/self_test.log 2>&1 || status=$$?; \
	grep '^clock_report: FAIL\|^Error' build/clock/self_test.log | head -3; \
	if [ $$status = 0 ]; then echo "clock-report-self-test: FAIL a netlist without a clock gave a report"; exit 1; fi; \
	echo "clock-report-self-test: PASS a netlist without a clock fails with status $$status, as it must"
