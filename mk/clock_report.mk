# Clock network report

.PHONY: clock-report

# Flat clock arrivals and clock cells, one corner a session
clock-report:
	mkdir -p build/clock
	for corner in SS TT FF; do \
	  echo "clock_report: $$corner session, log in build/clock/$$corner.log"; \
	  CORNER=$$corner SIGNOFF_MODE=func TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) \
	    TOP_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/$$corner.spef LANE_SPEF=$(SIGNOFF_LANE_RUN)/parasitics/$$corner.spef \
	    sta -no_init -no_splash -exit scripts/clock_report.tcl > build/clock/$$corner.log 2>&1 || exit 1; \
	  grep '^clock_report: [a-z]' build/clock/$$corner.log; \
	done
