# Exshaw-NLF implementation flow

DESIGN    := exshaw_nlf
BUILD_DIR ?= build
OUT       := $(BUILD_DIR)/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
RTL_FILES ?= $(shell jq -r '.files[]' design.json)

export FLOW_HOME BUILD_DIR THREADS RTL_FILES
export STAGE_DIR := $(OUT)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
SDC      := constraints/$(DESIGN).sdc
EARLY_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN).early

.PHONY: synth floorplan place cts route eco finish gds views report signoff early clean FORCE check_floorplan_fails
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb

cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
finish: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

# Everything from the sources to GDS, then the sign-off command and the
# own checks on the routed database. A missed item that is on the pending
# list leaves the verdict open, and any other miss stops make.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)
SIGNOFF_ARGS ?=
signoff: views
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) checks CHECK_ODB=$(OUT)/6_final.odb CHECK_SPEF=$(OUT)/6_final.spef

# Inputs of each stage, hashed by content. The checkout's dates change
# every time it is laid out again while the build survives, so a stage
# reruns only when a hash file is rewritten.
SYNTH_INPUTS     := $(wildcard design.json) $(RTL_FILES) flow/setup.tcl flow/synth.tcl
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/keepout.tcl flow/pins.tcl $(wildcard flow/pins/*.txt) flow/pdn.tcl $(SDC)
PLACE_INPUTS     := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC)
CTS_INPUTS       := flow/setup.tcl flow/reports.tcl flow/cts.tcl $(SDC)
ROUTE_INPUTS     := flow/setup.tcl flow/reports.tcl flow/route.tcl $(SDC)
ECO_INPUTS       := flow/setup.tcl flow/reports.tcl flow/eco.tcl $(SDC)
FINISH_INPUTS    := flow/setup.tcl flow/reports.tcl flow/finish.tcl $(SDC)
GDS_INPUTS       := flow/gds.py

define hash_inputs
	@mkdir -p $(dir $@)
	@{ echo $(2); $(3) 2>&1 | head -1; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(OUT)/1_synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),THREADS=$(THREADS),yosys -V)

$(OUT)/2_floorplan.hash: FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/3_place.hash: FORCE
	$(call hash_inputs,$(PLACE_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/4_cts.hash: FORCE
	$(call hash_inputs,$(CTS_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/5_route.hash: FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/5_eco.hash: FORCE
	$(call hash_inputs,$(ECO_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/6_final.hash: FORCE
	$(call hash_inputs,$(FINISH_INPUTS),THREADS=$(THREADS),openroad -version)

$(OUT)/6_final_gds.hash: FORCE
	$(call hash_inputs,$(GDS_INPUTS),,klayout -v)

# Unpacked Liberty. Stages take it as order-only, so a new date on the
# platform's files reruns nothing.
LIB_GZ := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_*.lib.gz)
LIBS   := $(patsubst $(PLATFORM)/lib/NLDM/%.gz,$(BUILD_DIR)/lib/%,$(LIB_GZ))

$(BUILD_DIR)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@

# Stages
$(OUT)/1_synth.v: $(OUT)/1_synth.hash | $(LIBS)
	@mkdir -p $(OUT)/logs
	yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash $(OUT)/1_synth.v | $(LIBS)
	@mkdir -p $(OUT)/logs
	$(OPENROAD) -log $(OUT)/logs/2_floorplan.log flow/floorplan.tcl

$(OUT)/3_place.odb: $(OUT)/3_place.hash $(OUT)/2_floorplan.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	$(OPENROAD) -log $(OUT)/logs/3_place.log flow/place.tcl

$(OUT)/4_cts.odb: $(OUT)/4_cts.hash $(OUT)/3_place.odb | $(LIBS)
	$(OPENROAD) -log $(OUT)/logs/4_cts.log flow/cts.tcl

$(OUT)/5_route.odb: $(OUT)/5_route.hash $(OUT)/4_cts.odb | $(LIBS)
	$(OPENROAD) -log $(OUT)/logs/5_route.log flow/route.tcl

$(OUT)/5_eco.odb: $(OUT)/5_eco.hash $(OUT)/5_route.odb | $(LIBS)
	$(OPENROAD) -log $(OUT)/logs/5_eco.log flow/eco.tcl

$(OUT)/6_final.odb: $(OUT)/6_final.hash $(OUT)/5_eco.odb | $(LIBS)
	$(OPENROAD) -log $(OUT)/logs/6_final.log flow/finish.tcl

# The cell layouts of every flavor; the SRAMs have none and stay black boxes
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeram7_64x256.lef
$(OUT)/6_final.gds: $(OUT)/6_final_gds.hash $(OUT)/6_final.odb
	klayout -zz -rd def_file=$(OUT)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(wildcard $(PLATFORM)/gds/*.gds)" -rd top=$(DESIGN) \
	  -r flow/gds.py > $(OUT)/logs/6_gds.log 2>&1

# Hand-off views, all from the finished block's 6_final files: GDS,
# netlists, SPEF, abstract, Liberty of each corner in a session of its
# own, constraints of each mode with their port budgets, and pin orders.
# views/ holds the committed copies of the small ones.
VIEWS        := $(OUT)/views
VIEWS_INPUTS := flow/setup.tcl flow/views.tcl flow/views_sdc.tcl flow/abstract.tcl $(wildcard flow/pins/*.txt) $(SDC)
VIEW_SIDES   := west east north south
VIEW_FILES   := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
                $(DESIGN)_budgets.txt $(foreach side,$(VIEW_SIDES),$(DESIGN)_pins_$(side).txt)
$(OUT)/views.hash: FORCE
	$(call hash_inputs,$(VIEWS_INPUTS),THREADS=$(THREADS),openroad -version)

views: $(addprefix $(VIEWS)/,$(VIEW_FILES) $(DESIGN).gds $(DESIGN).v $(DESIGN)_pwr.v $(DESIGN).spef) $(OUT)/6_final.png

$(OUT)/6_final.png: $(OUT)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/6_final_png.log flow/image.tcl

$(VIEWS)/$(DESIGN).gds: $(OUT)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(OUT)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(OUT)/6_final.v $@

# The flow extracts one RC set, the platform's rules, for every corner
$(VIEWS)/$(DESIGN).spef: $(OUT)/6_final.odb
	@mkdir -p $(dir $@)
	{ echo "// Extracted by make finish with the platform's rcx_patterns.rules, the one RC set for the SS, TT and FF corners"; \
	  cat $(OUT)/6_final.spef; } > $@

$(VIEWS)/$(DESIGN)_ss.lib: $(OUT)/views.hash $(OUT)/6_final.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	CORNER=SS $(OPENROAD) -log $(OUT)/logs/views_ss.log flow/views.tcl

$(VIEWS)/$(DESIGN)_ff.lib: $(OUT)/views.hash $(OUT)/6_final.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	CORNER=FF $(OPENROAD) -log $(OUT)/logs/views_ff.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc $(OUT)/reports/views_budgets_%.txt: $(OUT)/views.hash $(OUT)/6_final.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	MODE=$* $(OPENROAD) -log $(OUT)/logs/views_$*.log flow/views_sdc.tcl

$(VIEWS)/$(DESIGN)_budgets.txt: $(OUT)/reports/views_budgets_func.txt $(OUT)/reports/views_budgets_shift.txt
	{ echo "# Generated by make views from constraints/exshaw_nlf.sdc on 6_final.odb and 6_final.spef"; \
	  echo "# Port budgets of $(DESIGN) that the level above must meet, in ps. An input delay is the"; \
	  echo "# time from the clock edge at the mean register arrival to the data at the pin, and an"; \
	  echo "# output delay the time from the pin to that clock edge. The mean arrival counts from the"; \
	  echo "# clock pin."; \
	  cat $^; } > $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pwr.v $(addprefix $(VIEWS)/$(DESIGN)_pins_,$(addsuffix .txt,$(VIEW_SIDES))) &: \
  $(OUT)/views.hash $(OUT)/6_final.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	$(OPENROAD) -log $(OUT)/logs/views_abstract.log flow/abstract.tcl

# Slack and clock figures of one stage in one mode: make report STAGE=4_cts MODE=func
report: | $(LIBS)
	STAGE=$(STAGE) MODE=$(MODE) $(OPENROAD) -log $(OUT)/logs/$(STAGE)_$(MODE)_report.log flow/report.tcl

# Constraints and taps on the placed database
early: $(OUT)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(OUT)/3_place.odb --out $(EARLY_OUT)

# Own checks: what signoff does not measure
CHECK_ODB  ?= $(OUT)/3_place.odb
CHECK_SPEF ?=
CHECKS_OUT := $(BUILD_DIR)/checks

.PHONY: checks check_floorplan scan_shift fourstate vt_share loop_report model_test ci
checks: check_floorplan scan_shift fourstate vt_share loop_report

check_floorplan: | $(LIBS)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

scan_shift: | $(LIBS)
	CHECK_ODB=$(CHECK_ODB) CHECK_OUT=$(CHECKS_OUT)/scan_shift $(OPENROAD) scripts/scan_shift.tcl

fourstate:
	CHECK_OUT=$(CHECKS_OUT)/fourstate tclsh scripts/fourstate.tcl

vt_share:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/vt_share.tcl

loop_report: | $(LIBS)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/loop_report.tcl

model_test:
	python3 tests/test_model.py

# First-edge latency on the sustained workload, from the testbench and a
# probe module that only this build compiles. Not part of CI.
.PHONY: latency
latency:
	LATENCY_OUT=$(BUILD_DIR)/latency LATENCY_START=$(LATENCY_START) LATENCY_PLUSARGS="$(LATENCY_PLUSARGS)" \
	  tclsh scripts/latency.tcl

# Four instances on a trial top level, placed and strapped with the
# examples of the integration notes. It reads the abstract that make views
# wrote and depends on nothing, so it never rebuilds a stage. Run make
# views first, or name another abstract in TRIAL_LEF. Not part of CI.
TRIAL_LEF ?= $(VIEWS)/$(DESIGN).lef
.PHONY: trial_top
trial_top:
	@mkdir -p $(BUILD_DIR)/trial_top
	TRIAL_LEF=$(TRIAL_LEF) openroad -no_init -no_splash -exit -threads 4 \
	  -log $(BUILD_DIR)/trial_top/trial_top.log scripts/trial_top.tcl

# Hand-off timing models against the block's own port paths, one corner a
# session. It reads what make views wrote and depends on nothing, so it
# never rebuilds a stage. COMPARE_LIB_SS and COMPARE_LIB_FF name other
# models, and COMPARE_STAGE another build. Not part of CI.
COMPARE_STAGE  ?= $(OUT)
COMPARE_LIB_SS ?= $(COMPARE_STAGE)/views/$(DESIGN)_ss.lib
COMPARE_LIB_FF ?= $(COMPARE_STAGE)/views/$(DESIGN)_ff.lib
.PHONY: compare_views
compare_views: | $(LIBS)
	@mkdir -p $(OUT)/logs
	status=0; \
	for run in SS:$(COMPARE_LIB_SS) FF:$(COMPARE_LIB_FF); do \
	  corner=$${run%%:*}; \
	  CORNER=$$corner COMPARE_STAGE=$(COMPARE_STAGE) COMPARE_LIB=$${run#*:} openroad -no_init -no_splash -exit -threads 4 scripts/compare_views.tcl \
	    > $(OUT)/logs/compare_views_$$corner.log 2>&1 || status=1; \
	  grep "^compare views" $(OUT)/logs/compare_views_$$corner.log || { echo "compare views FAIL: no verdict at $$corner"; status=1; }; \
	done; \
	exit $$status

# The floorplan check must fail on a pin order that differs from the
# committed one
check_floorplan_fails: | $(LIBS)
	@mkdir -p $(CHECKS_OUT)/bad_pins
	cp flow/pins/*.txt $(CHECKS_OUT)/bad_pins/
	tac flow/pins/east.txt > $(CHECKS_OUT)/bad_pins/east.txt
	if CHECK_ODB=$(CHECK_ODB) CHECK_PINS=$(CHECKS_OUT)/bad_pins $(OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_OUT)/bad_pins.log; then \
	  echo "FAIL check_floorplan passed a reversed east pin order"; exit 1; \
	else \
	  grep "FAIL pins/east" $(CHECKS_OUT)/bad_pins.log; \
	fi

# Continuous integration: sign-off of the sources, the flow through
# placement, early sign-off on the placed database and the own checks.
# The sources' checks and the flow share no files, so the two halves run
# side by side, with the simulations on the cores that the flow leaves.
CI_OUT := $(BUILD_DIR)/signoff/ci
CI_JOBS ?= 6
.PHONY: ci_sources ci_layout
ci:
	$(MAKE) -j 2 -O ci_sources ci_layout
	@echo "ci: every step passed"

ci_sources:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)
	$(MAKE) model_test

ci_layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check_floorplan check_floorplan_fails vt_share loop_report fourstate scan_shift

clean:
	rm -rf $(OUT)
