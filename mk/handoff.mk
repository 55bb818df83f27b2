# Hand-off views

.PHONY: handoff handoff-views

# Final databases and the folder for the views
# Every input can point at another build, a kept snapshot for example, and
# HANDOFF_DIR then keeps the views apart from build/handoff.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/ste_top
HANDOFF_LANE ?= build/ste_lane
HANDOFF_CELLS ?= $(CELLS_DIR)
HANDOFF_TOP_SIGNOFF ?= build/signoff/ste_top
HANDOFF_LANE_SIGNOFF ?= build/signoff/ste_lane

# Parasitics of each level and corner
# Sign-off's extraction is taken where it exists and the flow's otherwise.
# The kit has one set of extraction rules, so the flow's SPEF serves every
# corner. Sign-off sets its own via resistances, so its files differ.
handoff_spef = $(or $(wildcard $(1)/parasitics/$(2).spef),$(3)/8_final.spef)
HANDOFF_TOP_SPEF_SS ?= $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),SS,$(HANDOFF_TOP))
HANDOFF_TOP_SPEF_TT ?= $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),TT,$(HANDOFF_TOP))
HANDOFF_TOP_SPEF_FF ?= $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),FF,$(HANDOFF_TOP))
HANDOFF_LANE_SPEF_SS ?= $(call handoff_spef,$(HANDOFF_LANE_SIGNOFF),SS,$(HANDOFF_LANE))
HANDOFF_LANE_SPEF_TT ?= $(call handoff_spef,$(HANDOFF_LANE_SIGNOFF),TT,$(HANDOFF_LANE))
HANDOFF_LANE_SPEF_FF ?= $(call handoff_spef,$(HANDOFF_LANE_SIGNOFF),FF,$(HANDOFF_LANE))

HANDOFF_SESSION = DESIGN=ste_top BUILD_DIR=$(HANDOFF_TOP) LANE_DIR=$(HANDOFF_LANE) ODB=$(HANDOFF_TOP)/8_final.odb \
	WORK_DIR=$(HANDOFF_DIR)/logs
HANDOFF_VIEWS := gds/ste_top.gds lef/ste_top.lef \
	$(foreach corner,ss tt ff,lib/ste_top_$(corner).lib lib/ste_top_$(corner)_early.lib spef/ste_top_$(corner).spef spef/ste_lane_$(corner).spef) \
	verilog/ste_top.v verilog/ste_lane.v constraints/ste_top_func.sdc constraints/ste_top_shift.sdc \
	odb/ste_top.odb odb/ste_lane.odb cells/approved.txt cells/dont_use.txt cells/approved_cells.py

# Views from the final stages
# The stages run first and skip themselves when current. The views are then
# made in a second make, so that it sees the dates that the stages left. That
# make runs HANDOFF_JOBS sessions side by side: the 42 port sessions take
# about 5 minutes so; one at a time, the first 10 took 20 minutes.
HANDOFF_JOBS ?= 8
handoff: top-final lane-views
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@echo "handoff: writing $(HANDOFF_DIR)/MANIFEST.txt"
	commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ echo "Fulmar-STE hand-off views"; echo "commit $$commit"; echo; \
	  cd $(HANDOFF_DIR) && sha1sum $(HANDOFF_VIEWS); } > $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Layout
# The flow streams the top with the lanes' layout merged in, and it is the
# file that sign-off checks. The SRAMs have no layout in the kit and stay
# empty cells.
$(HANDOFF_DIR)/gds/ste_top.gds: $(HANDOFF_TOP)/8_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lef/ste_top.lef: $(HANDOFF_TOP)/8_final.odb $(HANDOFF_LANE)/views/ste_lane.lef scripts/handoff_abstract.tcl flow/setup.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_SESSION) LEF=$@ $(OPENROAD) scripts/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/lef.log

# Timing models, one corner a session
# Each session writes the view and its early view for hold analysis, whose
# own rule only checks that it is there.
$(HANDOFF_DIR)/lib/ste_top_%_early.lib: $(HANDOFF_DIR)/lib/ste_top_%.lib
	test -f $@
# The model's input checks and clocked output arcs are measured again by
# scripts/handoff_ports.tcl, in one session for each output load, and
# written into the view. The input checks come from the session at the
# constraints' own output load. The top is timed through lane views whose
# clocked output arcs are measured in the same way on the lane's sign-off
# parasitics, with an early lane view for the earliest arrivals.
HANDOFF_LOADS ?= 1 4 8 16 32 64 128
HANDOFF_CHECK_LOAD := 4
HANDOFF_LANE_VIEWS := $(HANDOFF_DIR)/lane/views
handoff_ports_files = $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_DIR)/logs/$(2)ports_$(1)_$(load).tcl)
.SECONDEXPANSION:
$(HANDOFF_DIR)/lib/ste_top_%.lib: $(HANDOFF_DIR)/spef/ste_top_%.spef $(HANDOFF_LANE_VIEWS)/ste_lane_%.lib \
	  $(HANDOFF_TOP)/8_final.odb $(HANDOFF_LANE_VIEWS)/ste_lane.lef scripts/handoff_liberty.tcl scripts/handoff_constraints.tcl \
	  flow/setup.tcl constraints/ste_top.sdc $$(call handoff_ports_files,$$*)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_SESSION) LANE_DIR=$(HANDOFF_DIR)/lane CORNER=$$(tr a-z A-Z <<< $*) SPEF=$< LIB=$@ PORTS="$(call handoff_ports_files,$*)" \
	  $(OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/lib_$*.log

$(HANDOFF_LANE_VIEWS)/ste_lane.lef: $(HANDOFF_LANE)/views/ste_lane.lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_LANE_VIEWS)/ste_lane_%_early.lib: $(HANDOFF_LANE_VIEWS)/ste_lane_%.lib
	test -f $@
$(HANDOFF_LANE_VIEWS)/ste_lane_%.lib: $(HANDOFF_LANE)/views/ste_lane_%.lib scripts/handoff_liberty.tcl scripts/handoff_constraints.tcl flow/setup.tcl \
	  $$(call handoff_ports_files,$$*,lane_)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	DESIGN=ste_lane BUILD_DIR=$(HANDOFF_LANE) WORK_DIR=$(HANDOFF_DIR)/logs CORNER=$$(tr a-z A-Z <<< $*) SOURCE_LIB=$< LIB=$@ \
	  PORTS="$(call handoff_ports_files,$*,lane_)" $(OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/lane_lib_$*.log

define handoff_ports
$(HANDOFF_DIR)/logs/ports_$(1)_$(2).tcl: $(HANDOFF_DIR)/spef/ste_top_$(1).spef $(HANDOFF_LANE_VIEWS)/ste_lane_$(1).lib \
	  $(HANDOFF_LANE_VIEWS)/ste_lane_$(1)_early.lib $(HANDOFF_TOP)/8_final.odb $(HANDOFF_LANE_VIEWS)/ste_lane.lef \
	  scripts/handoff_ports.tcl scripts/handoff_constraints.tcl flow/setup.tcl constraints/ste_top.sdc
	mkdir -p $$(@D)
	$(HANDOFF_SESSION) LANE_DIR=$(HANDOFF_DIR)/lane LANE_EARLY=$(HANDOFF_LANE_VIEWS)/ste_lane_$(1)_early.lib \
	  CORNER=$$$$(tr a-z A-Z <<< $(1)) SPEF=$$< LOAD=$(2) CHECKS=$(if $(filter $(2),$(HANDOFF_CHECK_LOAD)),1,0) \
	  OUT=$$@ $(OPENROAD) scripts/handoff_ports.tcl > $$(@D)/ports_$(1)_$(2).log 2>&1 || { tail -n 20 $$(@D)/ports_$(1)_$(2).log; exit 1; }
	@tail -n 1 $$(@D)/ports_$(1)_$(2).log

$(HANDOFF_DIR)/logs/lane_ports_$(1)_$(2).tcl: $(HANDOFF_DIR)/spef/ste_lane_$(1).spef $(HANDOFF_LANE)/8_final.odb \
	  scripts/handoff_ports.tcl scripts/handoff_constraints.tcl flow/setup.tcl constraints/ste_lane.sdc
	mkdir -p $$(@D)
	DESIGN=ste_lane BUILD_DIR=$(HANDOFF_LANE) ODB=$(HANDOFF_LANE)/8_final.odb WORK_DIR=$(HANDOFF_DIR)/logs \
	  CORNER=$$$$(tr a-z A-Z <<< $(1)) SPEF=$$< LOAD=$(2) CHECKS=0 \
	  OUT=$$@ $(OPENROAD) scripts/handoff_ports.tcl > $$(@D)/lane_ports_$(1)_$(2).log 2>&1 || { tail -n 20 $$(@D)/lane_ports_$(1)_$(2).log; exit 1; }
	@tail -n 1 $$(@D)/lane_ports_$(1)_$(2).log
endef
$(foreach corner,ss tt ff,$(foreach load,$(HANDOFF_LOADS),$(eval $(call handoff_ports,$(corner),$(load)))))

# Parasitics
define handoff_parasitics
$(HANDOFF_DIR)/spef/ste_top_$(2).spef: $(HANDOFF_TOP_SPEF_$(1)) $(HANDOFF_TOP)/8_final.odb scripts/handoff_spef.py
	python3 scripts/handoff_spef.py --spef $$< --odb $(HANDOFF_TOP)/8_final.odb \
	  --report $(HANDOFF_TOP_SIGNOFF)/report.json --key build/ste_top/8_final.odb --out $$@

$(HANDOFF_DIR)/spef/ste_lane_$(2).spef: $(HANDOFF_LANE_SPEF_$(1)) $(HANDOFF_LANE)/8_final.odb scripts/handoff_spef.py
	python3 scripts/handoff_spef.py --spef $$< --odb $(HANDOFF_LANE)/8_final.odb \
	  --report $(HANDOFF_LANE_SIGNOFF)/report.json --key build/ste_lane/8_final.odb --out $$@
endef
$(eval $(call handoff_parasitics,SS,ss))
$(eval $(call handoff_parasitics,TT,tt))
$(eval $(call handoff_parasitics,FF,ff))

# Constraints by mode
# Each mode is resolved by the project SDC in a session of its own, written
# as plain SDC, and read back alone. The readback must give the same worst
# and total slack and no warning.
$(HANDOFF_DIR)/constraints/ste_top_%.sdc: $(HANDOFF_DIR)/spef/ste_top_ss.spef $(HANDOFF_TOP)/8_final.odb \
	  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl flow/setup.tcl constraints/ste_top.sdc
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_SESSION) SIGNOFF_MODE=$* SPEF=$< SDC=$@.new $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*.log
	$(HANDOFF_SESSION) MODE=$* SPEF=$< SDC=$@.new $(OPENROAD) scripts/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*_check.log
	source=$$(sed -n 's/^handoff: $* source //p' $(HANDOFF_DIR)/logs/sdc_$*.log); \
	readback=$$(sed -n 's/^handoff: $* readback //p' $(HANDOFF_DIR)/logs/sdc_$*_check.log); \
	if [ -z "$$source" ] || [ "$$source" != "$$readback" ]; then \
	  echo "handoff: $* readback gives '$$readback' against '$$source'"; exit 1; fi; \
	if grep -E '^\[(WARNING|ERROR)' $(HANDOFF_DIR)/logs/sdc_$*_check.log; then \
	  echo "handoff: $* readback warns"; exit 1; fi
	mv $@.new $@
	@echo "handoff: $* constraints read back with the same slack"

# Netlists, databases and the cell list
$(HANDOFF_DIR)/verilog/ste_top.v: $(HANDOFF_TOP)/8_final.v
$(HANDOFF_DIR)/verilog/ste_lane.v: $(HANDOFF_LANE)/8_final.v
$(HANDOFF_DIR)/odb/ste_top.odb: $(HANDOFF_TOP)/8_final.odb
$(HANDOFF_DIR)/odb/ste_lane.odb: $(HANDOFF_LANE)/8_final.odb
$(HANDOFF_DIR)/cells/approved.txt: $(HANDOFF_CELLS)/approved.txt
$(HANDOFF_DIR)/cells/dont_use.txt: $(HANDOFF_CELLS)/dont_use.txt
$(HANDOFF_DIR)/cells/approved_cells.py: scripts/approved_cells.py
$(addprefix $(HANDOFF_DIR)/,verilog/ste_top.v verilog/ste_lane.v odb/ste_top.odb odb/ste_lane.odb cells/approved.txt cells/dont_use.txt cells/approved_cells.py):
	mkdir -p $(@D)
	cp $< $@

# Liberty views against flat timing on the port paths
# Each corner is timed twice, through the view in a wrapper and flat with
# both levels' netlists and SPEF, under the same plain constraints and the
# sign-off derates: the view's checks carry the derates inside, and its arcs
# take them from the session, as an integrator's do. The check fails on any
# port whose worst setup or hold slack differs by more than
# HANDOFF_LIBERTY_TOLERANCE ps.
HANDOFF_LIBERTY_TOLERANCE ?= 5
HANDOFF_LIBERTY_CORNERS ?= ss tt ff
HANDOFF_COMPARE = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) WORK_DIR=$(HANDOFF_DIR)/logs \
	TOP_NETLIST=$(HANDOFF_TOP)/8_final.v LANE_NETLIST=$(HANDOFF_LANE)/8_final.v
upper = $(shell tr a-z A-Z <<< $(1))

.PHONY: handoff-liberty-check handoff-liberty-check-self-test
handoff-liberty-check: $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_DIR)/logs/liberty_vs_flat_$(corner).txt)
	@cat $^ | grep '^liberty_vs_flat: \(PASS\|FAIL\)'
	@! grep -q '^liberty_vs_flat: FAIL' $^

$(HANDOFF_DIR)/logs/liberty_vs_flat_%.txt: $(HANDOFF_DIR)/lib/ste_top_%.lib $(HANDOFF_DIR)/lib/ste_top_%_early.lib scripts/liberty_vs_flat.tcl scripts/liberty_vs_flat.py
	mkdir -p $(@D)
	$(HANDOFF_COMPARE) CORNER=$(call upper,$*) VIEW=liberty LIB=$< EARLY_LIB=$(word 2,$^) OUT=$(@D)/liberty_$*.tsv \
	  sta -no_init -no_splash -exit scripts/liberty_vs_flat.tcl > $(@D)/liberty_vs_flat_$*_liberty.log 2>&1
	$(HANDOFF_COMPARE) CORNER=$(call upper,$*) VIEW=flat OUT=$(@D)/flat_$*.tsv OUT_PLAIN=$(@D)/flat_$*_plain.tsv \
	  TOP_SPEF=$(HANDOFF_TOP_SPEF_$(call upper,$*)) LANE_SPEF=$(HANDOFF_LANE_SPEF_$(call upper,$*)) \
	  sta -no_init -no_splash -exit scripts/liberty_vs_flat.tcl > $(@D)/liberty_vs_flat_$*_flat.log 2>&1
	python3 scripts/liberty_vs_flat.py --corner $(call upper,$*) --tolerance $(HANDOFF_LIBERTY_TOLERANCE) \
	  --liberty $(@D)/liberty_$*.tsv --flat $(@D)/flat_$*.tsv --flat-plain $(@D)/flat_$*_plain.tsv > $@.new || true
	cat $@.new
	mv $@.new $@

# The slow view against the fast flat timing must fail
handoff-liberty-check-self-test: $(HANDOFF_DIR)/logs/liberty_vs_flat_ss.txt $(HANDOFF_DIR)/logs/liberty_vs_flat_ff.txt
	python3 scripts/liberty_vs_flat.py --corner SS-against-FF --tolerance $(HANDOFF_LIBERTY_TOLERANCE) \
	  --liberty $(HANDOFF_DIR)/logs/liberty_ss.tsv --flat $(HANDOFF_DIR)/logs/flat_ff.tsv \
	  > $(HANDOFF_DIR)/logs/liberty_vs_flat_self_test.txt || true
	tail -n 1 $(HANDOFF_DIR)/logs/liberty_vs_flat_self_test.txt
	grep -q '^liberty_vs_flat: FAIL' $(HANDOFF_DIR)/logs/liberty_vs_flat_self_test.txt
	@echo "handoff-liberty-check-self-test: PASS, the slow view fails against fast flat timing"
