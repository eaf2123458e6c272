PROJECT := $(abspath ..)
FROZEN := $(PROJECT)/build/flow
BUILD := $(PROJECT)/build/eco
SOURCES := $(BUILD)/src
LOGS := $(BUILD)/logs
include $(PROJECT)/tools/tools.mk
export FLOW_HOOKS

STAMP := $(PROJECT)/flow/stamp.sh

# the release patch
PATCH ?= $(PROJECT)/eco/release-1.2.patch

.PHONY: sources synth cones patch route final clean FORCE

sources: $(SOURCES)/design.json
synth: $(BUILD)/1_synth.v
cones: $(BUILD)/2_cones.tcl
patch: $(BUILD)/3_patch.odb
route: $(BUILD)/4_route.odb $(BUILD)/4_route_ss.timing $(BUILD)/4_route_ff.timing
final: $(BUILD)/5_final.gds $(BUILD)/frozen.toml

$(LOGS):
	mkdir -p $@

# the frozen sources with the patch applied, and their description for sign-off
FROZEN_SOURCES := design.json $(shell cd $(PROJECT) && find rtl tb tests model constraints -type f | sort)

$(BUILD)/src.inputs: FORCE | $(LOGS)
	@cd $(PROJECT) && $(STAMP) $@ $(PATCH) $(FROZEN_SOURCES)

$(SOURCES)/design.json: $(BUILD)/src.inputs
	rm -rf $(SOURCES)
	mkdir -p $(SOURCES)
	cd $(PROJECT) && tar -cf - $(FROZEN_SOURCES) | tar -xf - -C $(SOURCES)
	patch -d $(SOURCES) -p1 -s --no-backup-if-mismatch < $(PATCH) > $(LOGS)/patch.log 2>&1 || (cat $(LOGS)/patch.log; rm -rf $(SOURCES); exit 1)
	python3 $(PROJECT)/eco/design.py $(SOURCES)/design.json $(patsubst $(PROJECT)/%,%,$(SOURCES)) $(BUILD)/design.json
	touch $@

ECO_RTL = $(addprefix $(SOURCES)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SOURCES)/design.json))

# the flow's synthesis on the patched sources, so that register names match the frozen netlist's
$(BUILD)/1_synth.inputs: $(SOURCES)/design.json FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SOURCES)/constraints/func.sdc $(SYNTH_SCRIPTS)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	cd $(BUILD) && $(SYNTH_CMD) $@ $(BUILD) $(SOURCES)/constraints/func.sdc $(ECO_RTL) > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth.log; exit 1)

# registers, clock gates, macro pins and outputs whose fan-in differs from the frozen netlist's
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x34 fakeram_256x128 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

$(BUILD)/2_cones.inputs: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FROZEN)/1_synth.v $(FROZEN)/6_final.v $(PROJECT)/eco/cones.py $(PROJECT)/eco/prove.py

CELL_VIEWS := $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --lib ,$(CELL_LIBS))

$(BUILD)/2_cones.tcl: $(BUILD)/2_cones.inputs
	python3 $(PROJECT)/eco/cones.py $(FROZEN)/1_synth.v $(BUILD)/1_synth.v $@ --layout $(FROZEN)/6_final.v $(CELL_VIEWS) \
	  > $(BUILD)/2_cones.rpt 2> $(LOGS)/2_cones.log || (cat $(LOGS)/2_cones.log; rm -f $@; exit 1)
	head -4 $(BUILD)/2_cones.rpt

# the cones into the frozen layout, new flops on their clocks and chains, new cells legalized among the locked
# frozen ones, repair, and the global routes of the nets that changed
START := $(FROZEN)/6_final.odb
COMMON := $(PROJECT)/flow/setup.tcl $(PROJECT)/flow/settings.tcl $(PROJECT)/flow/settings/common.tcl \
  $(PROJECT)/flow/nets.tcl $(wildcard $(PROJECT)/constraints/*) $(PROJECT)/tools/tools.mk
ECO_ENV := FLOW_BUILD=$(BUILD) ECO_START=$(START)

$(BUILD)/3_patch.inputs: $(BUILD)/2_cones.tcl FORCE
	@$(STAMP) $@ $< $(START) $(COMMON) $(PROJECT)/flow/settings/route.tcl $(PROJECT)/eco/patch.tcl $(PROJECT)/eco/cones.py $(PROJECT)/eco/prove.py \
	  $(call hooks_of,eco_repair)

# the patched layout must agree with the patched netlist at every register, macro and output pin
$(BUILD)/3_patch.odb: $(BUILD)/3_patch.inputs
	$(ECO_ENV) $(PNR_CMD) $(PROJECT)/eco/patch.tcl > $(LOGS)/3_patch.log 2>&1 || (tail -30 $(LOGS)/3_patch.log; exit 1)
	python3 $(PROJECT)/eco/cones.py --check $(BUILD)/3_patch.v $(BUILD)/1_synth.v $(BUILD)/3_patch.agreement $(CELL_VIEWS) \
	  || (rm -f $@; exit 1)
	cat $(BUILD)/3_patch.rpt

# detailed route of the nets without wires, then extraction
$(BUILD)/4_route.inputs: $(BUILD)/3_patch.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(PROJECT)/flow/corner.tcl $(PROJECT)/eco/route.tcl $(call hooks_of,eco_repair)

$(BUILD)/4_route.odb: $(BUILD)/4_route.inputs
	$(ECO_ENV) $(PNR_CMD) $(PROJECT)/eco/route.tcl > $(LOGS)/4_route.log 2>&1 || (tail -30 $(LOGS)/4_route.log; exit 1)

# the routed layout timed one corner a session, as sign-off does
$(BUILD)/4_route_%.timing: $(BUILD)/4_route.odb $(PROJECT)/flow/corner.tcl $(PROJECT)/flow/corner_timing.tcl
	FLOW_BUILD=$(BUILD) TIMING_STAGE=4_route TIMING_REPORT=4_route TIMING_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(PNR_CMD) $(PROJECT)/flow/corner_timing.tcl > $(LOGS)/4_route_$*_timing.log 2>&1 || (tail -30 $(LOGS)/4_route_$*_timing.log; exit 1)
	cat $@

# fill, then the GDS as the frozen flow streams it
$(BUILD)/5_final.inputs: $(BUILD)/4_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(PROJECT)/flow/settings/final.tcl $(PROJECT)/eco/final.tcl

$(BUILD)/5_final.def: $(BUILD)/5_final.inputs
	$(ECO_ENV) $(PNR_CMD) $(PROJECT)/eco/final.tcl > $(LOGS)/5_final.log 2>&1 || (tail -30 $(LOGS)/5_final.log; exit 1)

LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ --reference-dir $(BUILD) --lef-files $(LEFS)

$(BUILD)/5_final.gds: $(BUILD)/5_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fgm -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/5_gds.log 2>&1 || (tail -20 $(LOGS)/5_gds.log; exit 1)

# what sign-off's [frozen] check may find changed, and the ECO's own counts as the bounds of its figures
$(BUILD)/frozen.toml: $(BUILD)/5_final.def $(BUILD)/3_patch.odb $(PROJECT)/eco/frozen.py
	python3 $(PROJECT)/eco/frozen.py $(FROZEN)/6_final.def $(BUILD)/5_final.def $(BUILD)/3_patch.changes $@

FORCE:

clean:
	rm -rf $(BUILD)
