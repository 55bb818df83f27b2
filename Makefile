# Fulmar-STE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := lane-place

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS ?= 4
export VTS ?= LVT RVT
# A Python with the klayout module, for the routed pictures
PYTHON_EXE ?= python3
export CELLS_DIR := build/cells
export LANE_DIR := build/ste_lane
unexport SIGNOFF_MODE

PLATFORM_LIBS := $(foreach corner,SS TT FF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_$(corner)_nldm_2*.lib*))
LANE_RTL := rtl/ste_pkg.sv $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Synthesis settings by level
LANE_KEEP ?=
TOP_KEEP ?=
GATE_MIN_FLOPS ?= 4
PLACE_DENSITY ?= 0.60
# The top is sparse, and at the lane's density its logic packed between the
# line-buffer SRAMs and overflowed global routing there.
TOP_PLACE_DENSITY ?= 0.30
ABC_ARGS ?= -script flow/abc_delay.script
# The top's script leaves out ABC's buffering, and repair_design buffers
# the high fanout nets after placement. The size check counts cells with
# buffers and ties aside, 17,572 at the top with either script, so the
# script changes the synthesized total alone (17,764 against 18,365 as
# sign-off counts it). It is the script that release 1.2 was laid out with.
TOP_ABC_ARGS ?= -script flow/abc_top.script

# stage LEVEL,STAGE,INPUTS,COMMAND
# Runs COMMAND unless the stamp holds the same hash of the inputs' content and
# of the command line with its settings, so a fresh checkout with new file
# dates rebuilds nothing.
define stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@sums=$$(sha1sum $(3)) || { echo "$(1) $(2): missing input"; exit 1; }; \
	sum=$$(printf '%s\n%s\n%s\n' "$$sums" '$(strip $(4))' "$(VTS)" | sha1sum | cut -c1-40); \
	stamp=build/$(1)/$(2).sha1; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  $(4) 2>&1 | tee build/$(1)/logs/$(2).log; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $$stamp; \
	fi
endef

OPENROAD = openroad -no_init -no_splash -exit

.PHONY: cases model-check schedule pictures pictures-final bump-sources x-after-reset cells lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-views \
	top-synth top-floorplan top-pdn top-scan top-place top-cts top-grt top-route top-eco top-final ci ci-flow ci-early \
	ci-function-ste_lane ci-function-ste_top signoff signoff-run-ste_lane signoff-run-ste_top netlist-checks clean-lane clean-top \
	signoff-release signoff-release-ste_lane signoff-release-ste_top

# Approved cells
cells:
	$(call stage,cells,approved,scripts/approved_cells.py $(PLATFORM_LIBS),python3 scripts/approved_cells.py --out $(CELLS_DIR))

# Lane
lane-synth: cells
	$(call stage,ste_lane,1_synth,$(LANE_RTL) flow/synth.tcl flow/sync_reset_map.v flow/abc_delay.script $(CELLS_DIR)/dont_use.txt,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane RTL_FILES="$(LANE_RTL)" BLACKBOXES="" KEEP_MODULES="$(LANE_KEEP)" \
	  CLOCK_PERIOD=1111 GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) ABC_ARGS="$(ABC_ARGS)" yosys -c flow/synth.tcl)

lane-floorplan: lane-synth
	$(call stage,ste_lane,2_floorplan,build/ste_lane/1_synth.v flow/setup.tcl flow/floorplan.tcl,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane $(OPENROAD) flow/floorplan.tcl)

lane-pdn: lane-floorplan
	$(call stage,ste_lane,3_pdn,build/ste_lane/2_floorplan.odb flow/setup.tcl flow/pdn.tcl,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane $(OPENROAD) flow/pdn.tcl)

lane-scan: lane-pdn
	$(call stage,ste_lane,4_scan,build/ste_lane/3_pdn.odb flow/setup.tcl flow/scan.tcl flow/chains.tcl,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane $(OPENROAD) flow/scan.tcl)

lane-place: lane-scan
	$(call stage,ste_lane,5_place,build/ste_lane/4_scan.odb flow/setup.tcl flow/place.tcl flow/chains.tcl constraints/ste_lane.sdc,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) flow/place.tcl)

lane-cts: lane-place
	$(call stage,ste_lane,6_cts,build/ste_lane/5_place.odb flow/setup.tcl flow/corners.tcl flow/cts.tcl constraints/ste_lane.sdc,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane $(OPENROAD) flow/cts.tcl)

# Hold margins by level
# The lane's sign-off hold was +0.6 ps at FF after an 8 ps margin at global
# route, and flat timing reads a lane's hold a few ps worse than the lane
# alone, so the lane repairs to 18 ps at global route and its ECO to 10 ps.
LANE_GRT_HOLD_MARGIN ?= 18
# Scan shift paths inside the lane keep 12 ps at global route: the 7.4 ps
# that sign-off read below the global route's figure and some 5 ps more
# (flow/grt.tcl). The lane's sign-off times them in its shift mode, and make
# flat-shift-hold with both levels flat. The top's chains keep its
# functional margin.
LANE_GRT_SHIFT_HOLD_MARGIN ?= 12
LANE_ECO_SETUP_MARGIN ?= 10
LANE_ECO_HOLD_MARGIN ?= 10
# The top's ECO keeps 15 ps of setup: once the flow read the same port
# reference and lane uncertainty as sign-off, its slack on the e2e3aa1 top was
# within 1.2 ps of sign-off's on the 20 worst setup paths at SS.
TOP_GRT_HOLD_MARGIN ?= 15
TOP_ECO_SETUP_MARGIN ?= 15
TOP_ECO_HOLD_MARGIN ?= 5

lane-grt: lane-cts
	$(call stage,ste_lane,7_grt,build/ste_lane/6_cts.odb flow/setup.tcl flow/corners.tcl flow/grt.tcl constraints/ste_lane.sdc,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane GRT_HOLD_MARGIN=$(LANE_GRT_HOLD_MARGIN) GRT_SHIFT_HOLD_MARGIN=$(LANE_GRT_SHIFT_HOLD_MARGIN) $(OPENROAD) flow/grt.tcl)

# Detailed routing runs at a pinned eight threads, the count it repeats at.
lane-route: lane-grt
	$(call stage,ste_lane,7_route,build/ste_lane/7_grt.odb build/ste_lane/7_grt.guide flow/setup.tcl flow/route.tcl,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane THREADS=8 $(OPENROAD) flow/route.tcl)

# Timing ECO on the routed lane: flavour swaps on extracted parasitics, no
# cell moved and no wire changed
lane-eco: lane-route
	$(call stage,ste_lane,7_eco,build/ste_lane/7_route.odb flow/setup.tcl flow/corners.tcl flow/eco.tcl constraints/ste_lane.sdc,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane THREADS=8 ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl)

lane-final: lane-eco
	$(call stage,ste_lane,8_final,build/ste_lane/7_eco.odb flow/setup.tcl flow/finish.tcl,\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane $(OPENROAD) flow/finish.tcl)

# Lane views for the top
# LANE_VIEW_STAGE picks the lane database that the views come from. The final
# one is the default; the clock tree database lets the top start early.
LANE_VIEW_STAGE ?= 8_final
LANE_VIEW_TARGET := $(if $(filter 8_final,$(LANE_VIEW_STAGE)),lane-final,$(if $(filter 6_cts,$(LANE_VIEW_STAGE)),lane-cts,lane-place))
LANE_VIEW_INPUTS := build/ste_lane/$(LANE_VIEW_STAGE).odb $(if $(filter 8_final,$(LANE_VIEW_STAGE)),build/ste_lane/8_final.spef) flow/setup.tcl flow/views.tcl constraints/ste_lane.sdc

lane-views: $(LANE_VIEW_TARGET)
	$(call stage,ste_lane,6_views_ss,$(LANE_VIEW_INPUTS),\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane CORNER=SS VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/views.tcl)
	$(call stage,ste_lane,6_views_tt,$(LANE_VIEW_INPUTS),\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane CORNER=TT VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/views.tcl)
	$(call stage,ste_lane,6_views_ff,$(LANE_VIEW_INPUTS),\
	  DESIGN=ste_lane BUILD_DIR=build/ste_lane CORNER=FF VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/views.tcl)

# Top, with the lanes as hardened blocks
top-synth: cells
	$(call stage,ste_top,1_synth,$(TOP_RTL) flow/synth.tcl flow/sync_reset_map.v flow/abc_top.script $(CELLS_DIR)/dont_use.txt,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top RTL_FILES="$(TOP_RTL)" BLACKBOXES="ste_lane" KEEP_MODULES="$(TOP_KEEP)" \
	  CLOCK_PERIOD=1111 GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) ABC_ARGS="$(TOP_ABC_ARGS)" yosys -c flow/synth.tcl)

top-floorplan: top-synth lane-views
	$(call stage,ste_top,2_floorplan,build/ste_top/1_synth.v build/ste_lane/views/ste_lane.lef build/ste_lane/views/ste_lane_ss.lib flow/setup.tcl flow/floorplan.tcl,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/floorplan.tcl)

top-pdn: top-floorplan
	$(call stage,ste_top,3_pdn,build/ste_top/2_floorplan.odb flow/setup.tcl flow/pdn.tcl,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/pdn.tcl)

top-scan: top-pdn
	$(call stage,ste_top,4_scan,build/ste_top/3_pdn.odb flow/setup.tcl flow/scan.tcl flow/chains.tcl,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/scan.tcl)

# The top's placement ends with copies of clock gates for far registers and
# with each chain's first register next to its scan input.
top-place: top-scan
	$(call stage,ste_top,5_place,build/ste_top/4_scan.odb flow/setup.tcl flow/place.tcl flow/place_plan_top.tcl flow/chains.tcl flow/place_top.tcl constraints/ste_top.sdc,\
	  { DESIGN=ste_top BUILD_DIR=build/ste_top PLACE_DENSITY=$(TOP_PLACE_DENSITY) $(OPENROAD) flow/place.tcl && \
	  DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/place_top.tcl; })

# The top's tree stage ends with a hold repair to a wider margin on placement
# parasitics (see flow/cts_hold_top.tcl for why).
TOP_CTS_HOLD_MARGIN ?= 25
top-cts: top-place
	$(call stage,ste_top,6_cts,build/ste_top/5_place.odb build/ste_lane/views/ste_lane_ss.lib build/ste_lane/views/ste_lane_ss.clock build/ste_lane/views/ste_lane_ff.lib flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/clock_plan_top.tcl flow/lane_clock.tcl flow/chains.tcl flow/cts_hold_top.tcl constraints/ste_top.sdc,\
	  { DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/cts.tcl && \
	  DESIGN=ste_top BUILD_DIR=build/ste_top CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) $(OPENROAD) flow/cts_hold_top.tcl; })

top-grt: top-cts
	$(call stage,ste_top,7_grt,build/ste_top/6_cts.odb build/ste_lane/views/ste_lane_ss.lib build/ste_lane/views/ste_lane_ff.lib flow/setup.tcl flow/corners.tcl flow/grt.tcl flow/grt_top.tcl constraints/ste_top.sdc,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) GRT_SHIFT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) $(OPENROAD) flow/grt.tcl)

top-route: top-grt
	$(call stage,ste_top,7_route,build/ste_top/7_grt.odb build/ste_top/7_grt.guide flow/setup.tcl flow/route.tcl,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top THREADS=8 $(OPENROAD) flow/route.tcl)

# The top's ECO ends with buffers on the slow nets of paths that still come
# within the margin of failing setup after the flavour swaps, repeaters on
# nets with a pin over its slew limit, and delay cells ahead of registers
# that input ports reach with little hold (flow/eco_buffer.tcl). At fa23387 four
# plane output registers missed setup by up to 29.4 ps at sign-off, behind
# an OAI21x1 and two NAND2x2 that drove 20 to 28 fF at 172 to 251 ps of
# slew, and flat timing read two image inputs' hold at -1.2 ps where
# sign-off read +8.9 ps.
TOP_ECO_BUFFER_MARGIN ?= 20
TOP_ECO_SLOW_SLEW ?= 100
TOP_ECO_PORT_HOLD_MARGIN ?= 15
TOP_ECO_PORT_SETUP_FLOOR ?= 150
top-eco: top-route
	$(call stage,ste_top,7_eco,build/ste_top/7_route.odb build/ste_lane/views/ste_lane_ss.lib build/ste_lane/views/ste_lane_ff.lib flow/setup.tcl flow/corners.tcl flow/eco.tcl flow/eco_buffer.tcl constraints/ste_top.sdc,\
	  { DESIGN=ste_top BUILD_DIR=build/ste_top THREADS=8 ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl && \
	  DESIGN=ste_top BUILD_DIR=build/ste_top THREADS=8 ECO_BUFFER_MARGIN_PS=$(TOP_ECO_BUFFER_MARGIN) ECO_SLOW_SLEW_PS=$(TOP_ECO_SLOW_SLEW) \
	  ECO_PORT_HOLD_MARGIN_PS=$(TOP_ECO_PORT_HOLD_MARGIN) ECO_PORT_SETUP_FLOOR_PS=$(TOP_ECO_PORT_SETUP_FLOOR) \
	  $(OPENROAD) flow/eco_buffer.tcl; })

top-final: top-eco lane-final
	$(call stage,ste_top,8_final,build/ste_top/7_eco.odb build/ste_lane/8_final.gds flow/setup.tcl flow/finish.tcl,\
	  DESIGN=ste_top BUILD_DIR=build/ste_top $(OPENROAD) flow/finish.tcl)

# Model, vectors and schedule
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/ste_model.py check workload smallest slant borders

schedule:
	python3 model/schedule.py
	python3 model/schedule.py --self-test

# Floorplan and scan targets on a placed level
floorplan-check-%: build/%/5_place.odb
	DESIGN=$* ODB=build/$*/5_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	DESIGN=$* ODB=build/$*/5_place.odb SELF_TEST=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Banned cells and SLVT share of a placed level, then the check on bad netlists
# Netlist of a placed level
.PRECIOUS: build/%/5_place.v
build/%/5_place.v: build/%/5_place.odb
	ODB=$< NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl

cells-check-%: build/%/5_place.v cells
	python3 scripts/check_cells.py build/$*/5_place.v $(CELLS_DIR)/dont_use.txt
	out=$$(python3 scripts/check_cells.py tests/cases/banned/netlist.v $(CELLS_DIR)/dont_use.txt || true); \
	  echo "$$out"; grep -q "FAIL banned_cells" <<< "$$out"
	out=$$(python3 scripts/check_cells.py tests/cases/banned/slvt.v $(CELLS_DIR)/dont_use.txt || true); \
	  echo "$$out"; grep -q "FAIL slvt_share" <<< "$$out"

# Control outputs after reset, four-state, on both levels' placed netlists
XRESET_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# XRESET_STAGE picks the netlists: placed in CI, final at sign-off.
XRESET_STAGE ?= 5_place
x-after-reset: $(if $(filter 8_final,$(XRESET_STAGE)),top-final,lane-place top-place)
	$(if $(filter 5_place,$(XRESET_STAGE)),$(MAKE) build/ste_lane/5_place.v build/ste_top/5_place.v)
	mkdir -p build/xreset/cells
	for file in $(XRESET_CELLS)/asap7sc7p5t_*.v $(XRESET_CELLS)/empty.v; do \
	  cp $$file build/xreset/cells/R_$$(basename $$file); \
	  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' $$file > build/xreset/cells/L_$$(basename $$file); \
	done
	iverilog -g2012 -o build/xreset/gate.out -s ste_x_reset_tb build/ste_lane/$(XRESET_STAGE).v build/ste_top/$(XRESET_STAGE).v \
	  build/xreset/cells/*.v tb/models/fakeram*.v tb/ste_x_reset_tb.sv
	vvp -n build/xreset/gate.out | tee build/xreset/run.log
	grep -q "x_after_reset: PASS" build/xreset/run.log
	vvp -n build/xreset/gate.out +no_reset | tee build/xreset/no_reset.log
	grep -q "x_after_reset: FAIL" build/xreset/no_reset.log

# Bump feed points of the top's drop analysis
# The generated section at the end of signoff/ste_top.toml must equal what
# the script writes from the top's power grid.
bump-sources: top-pdn
	mkdir -p build/power
	ODB=build/ste_top/3_pdn.odb OUT=build/power/bumps.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	sed -n '/^# Written by scripts\/bump_sources.tcl/,$$p' signoff/ste_top.toml | diff -q - build/power/bumps.toml

# Layout pictures from the placed levels
pictures: lane-place top-place
	mkdir -p build/pictures
	for level in ste_lane ste_top; do \
	  ODB=build/$$level/5_place.odb BOXES=build/pictures/$$level.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl; \
	done
	python3 scripts/layout_picture.py build/pictures/ste_lane.boxes doc/ste_lane_placed.png 300
	python3 scripts/layout_picture.py build/pictures/ste_top.boxes doc/ste_top_placed.png 640

# Pictures of the routed levels and of the top's clock tree over its cells
pictures-final: lane-final top-final
	mkdir -p build/pictures
	$(PYTHON_EXE) scripts/gds_picture.py build/ste_lane/8_final.gds doc/ste_lane_routed.png 400
	$(PYTHON_EXE) scripts/gds_picture.py build/ste_top/8_final.gds doc/ste_top_routed.png 800 20,30,40,50,60
	ODB=build/ste_top/8_final.odb BOXES=build/pictures/ste_top_final.boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	ODB=build/ste_top/8_final.odb LINES=build/pictures/ste_top_clock.lines openroad -no_init -no_splash -exit scripts/clock_tree_lines.tcl
	python3 scripts/layout_picture.py build/pictures/ste_top_final.boxes doc/ste_top_clock.png 800 build/pictures/ste_top_clock.lines

# Continuous integration
ci-flow: lane-place
	$(MAKE) floorplan-check-ste_lane
	$(MAKE) cells-check-ste_lane

# The function runs read only the RTL and the testbench, so they run beside
# the flow's early stages. Each has its own pinned thread count.
CI_LANE_THREADS ?= 4
CI_TOP_THREADS ?= 6

ci-function-ste_lane:
	signoff run signoff/ste_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function -j $(CI_LANE_THREADS)

ci-function-ste_top:
	signoff run signoff/ste_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j $(CI_TOP_THREADS)

ci-early: model-check schedule ci-flow top-synth
	$(MAKE) lane-views LANE_VIEW_STAGE=5_place
	signoff run signoff/ste_lane.toml --early build/ste_lane/5_place.odb --out build/signoff/ci_lane_early -j $(THREADS)
	signoff run signoff/ste_top.toml --early build/ste_top/1_synth.v --out build/signoff/ci_top_early -j $(THREADS)

ci:
	$(MAKE) -k -j3 -Oline ci-function-ste_lane ci-function-ste_top ci-early

# Sign-off of both levels from a clean checkout
# Every run of the command and every own check goes ahead when an earlier one
# misses, and the target fails at the end if any did. The lane's sign-off
# runs while the top is built, and the checks of the final netlists while
# the top is signed off; the power and flat timing checks read the top's
# sign-off parasitics, so they come last.
SIGNOFF_LANE_THREADS ?= 6
SIGNOFF_TOP_THREADS ?= 10

signoff-run-ste_lane: lane-final
	signoff run signoff/ste_lane.toml --out build/signoff/ste_lane -j $(SIGNOFF_LANE_THREADS)

signoff-run-ste_top: top-final
	signoff run signoff/ste_top.toml --out build/signoff/ste_top -j $(SIGNOFF_TOP_THREADS)

netlist-checks: top-final
	status=0; \
	for level in ste_lane ste_top; do \
	  python3 scripts/check_cells.py build/$$level/8_final.v $(CELLS_DIR)/dont_use.txt || status=1; \
	  DESIGN=$$level ODB=build/$$level/8_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	$(MAKE) x-after-reset XRESET_STAGE=8_final || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status

signoff:
	@start=$$(date +%s); status=0; \
	echo "signoff: started $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	$(MAKE) -k -j2 -Oline signoff-run-ste_lane top-final || status=1; \
	$(MAKE) -k -j2 -Oline signoff-run-ste_top netlist-checks || status=1; \
	$(MAKE) -k -j2 -Oline idle-power flat-timing flat-shift-hold || status=1; \
	echo "signoff: finished in $$(( ($$(date +%s) - start) / 60 )) minutes, status $$status"; \
	exit $$status

# The release bars on the databases that make signoff left, each level in a
# run of its own with its own folder, side by side
signoff-release:
	$(MAKE) -k -j2 -Oline signoff-release-ste_lane signoff-release-ste_top

signoff-release-ste_lane:
	signoff run signoff/ste_lane.toml --release --out build/signoff/ste_lane_release -j $(SIGNOFF_LANE_THREADS)

signoff-release-ste_top:
	signoff run signoff/ste_top.toml --release --out build/signoff/ste_top_release -j $(SIGNOFF_TOP_THREADS)

clean-lane:
	rm -rf build/ste_lane

clean-top:
	rm -rf build/ste_top

# Own checks kept in their own files
include $(sort $(wildcard mk/*.mk))
