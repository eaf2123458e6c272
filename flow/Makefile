PROJECT := $(abspath ..)
BUILD := $(PROJECT)/build/flow
LOGS := $(BUILD)/logs
include $(PROJECT)/tools/tools.mk

export FLOW_BUILD := $(BUILD)
export FLOW_HOOKS

STAMP := $(PROJECT)/flow/stamp.sh
CONSTRAINTS := $(wildcard $(PROJECT)/constraints/*)
COMMON := $(PROJECT)/flow/setup.tcl $(PROJECT)/flow/nets.tcl $(PROJECT)/flow/settings.tcl $(PROJECT)/flow/settings/common.tcl $(CONSTRAINTS)

# sources from the design description, else every file in rtl/ with the package first
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT)/design.json 2>/dev/null || (cd $(PROJECT) && ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v _pkg.sv))
RTL := $(abspath $(addprefix $(PROJECT)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)))

.PHONY: synth floorplan place cts route final check-floorplan check-scan check-clocks lane-table check-cases hold-report clean FORCE
.PHONY: views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_eco.odb $(BUILD)/5_route_ss.timing $(BUILD)/5_route_ff.timing
final: $(BUILD)/6_final.gds

$(BUILD) $(LOGS):
	mkdir -p $@

# each stage runs again only when the content of one of its inputs changed
$(BUILD)/1_synth.inputs: FORCE | $(LOGS)
	@$(STAMP) $@ $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	cd $(BUILD) && $(SYNTH_CMD) $@ $(BUILD) $(PROJECT)/constraints/func.sdc $(RTL) > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) $(call hooks_of,floorplan) $(addprefix $(PROJECT)/flow/,settings/floorplan.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)

$(BUILD)/3_place.inputs: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(call hooks_of,place) $(addprefix $(PROJECT)/flow/,settings/place.tcl place.tcl scan_stitch.tcl)

$(BUILD)/4_cts.inputs: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(call hooks_of,cts) $(addprefix $(PROJECT)/flow/,settings/cts.tcl cts.tcl nets.tcl scan_reorder.tcl)

$(BUILD)/5_route.inputs: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(call hooks_of,route) $(addprefix $(PROJECT)/flow/,settings/route.tcl corner.tcl route.tcl)

$(BUILD)/5_eco.inputs: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(addprefix $(PROJECT)/flow/,settings/route.tcl corner.tcl eco.tcl)

$(BUILD)/6_final.inputs: $(BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(call hooks_of,final) $(addprefix $(PROJECT)/flow/,settings/final.tcl final.tcl)

$(BUILD)/2_floorplan.odb: STAGE = floorplan
$(BUILD)/3_place.odb: STAGE = place
$(BUILD)/4_cts.odb: STAGE = cts
$(BUILD)/5_route.odb: STAGE = route
$(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_route.odb: $(BUILD)/%.odb: $(BUILD)/%.inputs
	$(PNR_CMD) $(PROJECT)/flow/$(STAGE).tcl > $(LOGS)/$*.log 2>&1 || (tail -30 $(LOGS)/$*.log; exit 1)

# hold misses that only one corner a session shows, mended on the routed database
$(BUILD)/5_eco.odb: $(BUILD)/5_eco.inputs
	$(PNR_CMD) $(PROJECT)/flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || (tail -30 $(LOGS)/5_eco.log; exit 1)

# the routed design timed one corner a session, as sign-off does, for the landing gate
$(BUILD)/5_route_%.timing: $(BUILD)/5_eco.odb $(PROJECT)/flow/corner.tcl $(PROJECT)/flow/corner_timing.tcl
	TIMING_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR_CMD) $(PROJECT)/flow/corner_timing.tcl > $(LOGS)/5_route_$*_timing.log 2>&1 \
	  || (tail -30 $(LOGS)/5_route_$*_timing.log; exit 1)

$(BUILD)/6_final.def: $(BUILD)/6_final.inputs
	$(PNR_CMD) $(PROJECT)/flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -30 $(LOGS)/6_final.log; exit 1)

# stream out: the cells' GDS merged into the final DEF; the macros are abstracts and stay empty
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x34 fakeram_256x128 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ --reference-dir $(BUILD) --lef-files $(LEFS)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fgm -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

FORCE:

clean:
	rm -rf $(BUILD)/[0-9]_* $(LOGS)

# own checks of the placed design
OPENROAD ?= openroad
CHECK_DEF ?= $(BUILD)/3_place.def
CASE_CLOCK_DEF ?= $(BUILD)/4_cts.def
SYNTH_AREA = $(shell awk '$$1 == "cell_area_um2" {print $$2}' $(BUILD)/2_floorplan.rpt 2>/dev/null)
CASES := $(PROJECT)/tests/cases/layout

# the DEF is not a prerequisite, so that a check never starts a stage; a missing DEF fails the check.
# check-scan runs the same script on the scan chains alone, without the floorplan's SLVT share.
check-floorplan: LAYOUT_PARTS = all
check-floorplan: LAYOUT_CHECK = floorplan
check-floorplan: LAYOUT_SHOWN = FAIL|chain|core|utilization|starting|floorplan check
check-scan: LAYOUT_PARTS = scan
check-scan: LAYOUT_CHECK = scan
check-scan: LAYOUT_SHOWN = FAIL|chain|scan check
check-floorplan check-scan:
	@mkdir -p $(LOGS); status=0; \
	FLOORPLAN_DEF=$(CHECK_DEF) FLOORPLAN_PARTS=$(LAYOUT_PARTS) SYNTH_AREA=$(SYNTH_AREA) $(OPENROAD) -exit -no_init \
	  $(PROJECT)/scripts/check_floorplan.tcl > $(LOGS)/check_$(LAYOUT_CHECK).log 2>&1 || status=1; \
	grep -E "^($(LAYOUT_SHOWN))" $(LOGS)/check_$(LAYOUT_CHECK).log; \
	grep -q "^$(LAYOUT_CHECK) check:" $(LOGS)/check_$(LAYOUT_CHECK).log \
	  || { tail -5 $(LOGS)/check_$(LAYOUT_CHECK).log; echo "$(LAYOUT_CHECK) check: FAIL, did not finish"; status=1; }; \
	$(if $(filter all,$(LAYOUT_PARTS)),tclsh $(PROJECT)/scripts/check_slvt.tcl $(CHECK_DEF) || status=1;) \
	exit $$status

# clock trees and line lanes at both corners, with the lane table
CLOCK_DEF ?= $(firstword $(wildcard $(BUILD)/6_final.def $(BUILD)/5_eco.def $(BUILD)/5_route.def $(BUILD)/4_cts.def))

CLOCK_SPEF ?=

check-clocks:
	@mkdir -p $(LOGS); status=0; for corner in ss ff; do \
	  rm -f $(BUILD)/lanes_$$corner.txt; \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_OUT=$(BUILD)/lanes_$$corner.txt \
	    $(PNR_CMD) $(PROJECT)/scripts/clock_report.tcl > $(LOGS)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -E "^FAIL|^clock check" $(LOGS)/clocks_$$corner.log || { tail -5 $(LOGS)/clocks_$$corner.log; status=1; }; \
	  cat $(BUILD)/lanes_$$corner.txt; \
	done; exit $$status

# the lane table in doc/, from the final layout and the routed extraction; the table is written
# even when a lane misses, so that the miss can be read in it
LANE_TABLE ?= $(PROJECT)/doc/lane_table.rst
LAYOUT_RUN ?= the layout in $(BUILD)
LAYOUT_COMMIT ?= $(shell git -C $(PROJECT) describe --always --dirty 2>/dev/null || echo unknown)
LANE_DEF ?= $(BUILD)/6_final.def
LANE_SPEF ?= $(BUILD)/5_eco.spef
# an ECO's lanes are held to the frozen layout's reports
LANE_FROZEN ?=

lane-table:
	@status=0; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(LANE_DEF) CLOCK_SPEF=$(LANE_SPEF) || status=1; \
	python3 $(PROJECT)/scripts/lane_table.py --run "$(LAYOUT_RUN)" --commit "$(LAYOUT_COMMIT)" \
	  --settings $(PROJECT)/flow/settings/cts.tcl $(if $(LANE_FROZEN),--frozen $(LANE_FROZEN)) \
	  $(BUILD)/lanes_ss.txt $(BUILD)/lanes_ff.txt $(LANE_TABLE) || status=1; \
	exit $$status

# where the hold cells of a layout sit, by endpoint class, by the views that need them and along the chains
HOLD_DEF ?= $(firstword $(wildcard $(BUILD)/5_eco.def $(BUILD)/4_cts.def))
HOLD_SPEF ?= $(if $(findstring 5_eco,$(HOLD_DEF)),$(HOLD_DEF:.def=.spef))
HOLD_OUT ?= $(BUILD)/hold/$(basename $(notdir $(HOLD_DEF)))

hold-report:
	@rm -rf $(HOLD_OUT); mkdir -p $(HOLD_OUT)
	@status=0; for view in func:ff func:ss shift:ss shift:ff; do \
	  mode=$${view%%:*}; corner=$${view##*:}; \
	  HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_OUT) \
	    $(PNR_CMD) $(PROJECT)/scripts/hold_report.tcl > $(HOLD_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	done; cat $(HOLD_OUT)/hold_shift_ff.rpt; exit $$status

# each check must fail on its bad input
check-cases: $(CHECK_DEF)
	@mkdir -p $(BUILD)/cases
	@passed=0; failed=0; \
	for case in macro_facing_macro:floorplan lane_clock_off_middle:floorplan scan_chain_cut:floorplan \
	  crowded_core:floorplan slvt_everywhere:slvt lane_clock_detour:clocks; do \
	  name=$${case%%:*}; check=$${case##*:}; out=$(BUILD)/cases/$$name.def; \
	  in=$(CHECK_DEF); [ $$check = clocks ] && in=$(CASE_CLOCK_DEF); \
	  CASE_IN=$$in CASE_OUT=$$out $(OPENROAD) -exit -no_init $(CASES)/$$name.tcl > $(BUILD)/cases/$$name.log 2>&1; \
	  if [ $$check = floorplan ]; then \
	    FLOORPLAN_DEF=$$out $(OPENROAD) -exit -no_init $(PROJECT)/scripts/check_floorplan.tcl >> $(BUILD)/cases/$$name.log 2>&1; \
	  elif [ $$check = clocks ]; then \
	    CLOCK_DEF=$$out CLOCK_CORNER=ss CLOCK_OUT=$(BUILD)/cases/$$name.txt \
	      $(PNR_CMD) $(PROJECT)/scripts/clock_report.tcl >> $(BUILD)/cases/$$name.log 2>&1; \
	  else \
	    tclsh $(PROJECT)/scripts/check_slvt.tcl $$out >> $(BUILD)/cases/$$name.log 2>&1; \
	  fi; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL" $(BUILD)/cases/$$name.log; then \
	    passed=$$((passed + 1)); echo "caught $$name: $$(grep -m1 '^FAIL' $(BUILD)/cases/$$name.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "missed $$name"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# hand-off views from the final layout, the timing models one corner a session
VIEWS := $(PROJECT)/build/views
VIEW_CORNERS := SS TT FF
VIEW_FINAL ?= 6_final
VIEW_SPEF ?= 5_eco.spef
export VIEWS_FINAL := $(VIEW_FINAL)
export VIEWS_SPEF := $(VIEW_SPEF)
VIEWS_SCRIPT := $(PROJECT)/flow/views.tcl
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fgm_$(corner).lib)

$(BUILD)/views.inputs: $(BUILD)/$(VIEW_FINAL).gds FORCE
	@$(STAMP) $@ $(BUILD)/$(VIEW_FINAL).odb $(BUILD)/$(VIEW_FINAL).gds $(BUILD)/$(VIEW_SPEF) $(COMMON) $(VIEWS_SCRIPT) $(PROJECT)/tools/tools.mk

$(VIEWS)/fgm.lef: $(BUILD)/views.inputs
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(VIEWS) VIEWS_PART=layout VIEWS_CORNER=SS $(PNR_CMD) $(VIEWS_SCRIPT) > $(LOGS)/views_layout.log 2>&1 \
	  || (tail -30 $(LOGS)/views_layout.log; exit 1)

$(VIEW_MODELS): $(VIEWS)/fgm_%.lib: $(BUILD)/views.inputs
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(VIEWS) VIEWS_PART=corner VIEWS_CORNER=$* $(PNR_CMD) $(VIEWS_SCRIPT) > $(LOGS)/views_$*.log 2>&1 \
	  || (tail -30 $(LOGS)/views_$*.log; exit 1)

# each session takes the flow's threads, so the views are made one after another
.NOTPARALLEL: views

views: $(VIEWS)/fgm.lef $(VIEW_MODELS)
	python3 $(PROJECT)/scripts/check_views.py $(VIEWS) $(BUILD) $(VIEW_FINAL)

# floorplan picture for the README from the final DEF: cells by unit, macros and pin sides
PYTHON_EXE ?= python3
PICTURE ?= $(PROJECT)/doc/images/floorplan.png

.PHONY: picture
picture:
	$(PYTHON_EXE) $(PROJECT)/scripts/layout_picture.py $(addprefix --lef ,$(LEFS)) $(BUILD)/$(VIEW_FINAL).def $(PICTURE)
