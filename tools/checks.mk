# own checks of the flow's netlists, each with a case that it must fail
CHECKS_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_TOOLS)/..)
CHECKS := $(CHECKS_PROJECT)/build/checks
CHECKS_FLOW := $(CHECKS_PROJECT)/build/flow
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases
export CHECKS_THREADS ?= 4

# the newest layout netlist: routed, or final where that stage ran after the route
CHECKS_NETLIST ?= $(firstword $(shell ls -t $(CHECKS_FLOW)/6_final.v $(CHECKS_FLOW)/5_eco.v 2>/dev/null) $(CHECKS_FLOW)/6_final.v)

.PHONY: equivalence equivalence-rtl equivalence-units xcheck scan-shift equivalence-case equivalence-rtl-case \
  equivalence-units-case xcheck-case scan-shift-case checks-cases

# routed netlist against the source, scan held off; an ECO names its own sources and synthesized netlist
CHECKS_SOURCES ?= $(CHECKS_PROJECT)
CHECKS_SYNTH ?= $(CHECKS_FLOW)/1_synth.v

equivalence:
	CHECKS_SOURCES=$(CHECKS_SOURCES) CHECKS_SYNTH=$(CHECKS_SYNTH) $(CHECKS_TOOLS)/eqcheck/run.sh $(CHECKS_NETLIST) $(CHECKS)/eq

# the sources against those of the RTL freeze, through the synthesized netlist
RTL_FROZEN ?= 5081d1c

equivalence-rtl:
	rm -rf $(CHECKS)/frozen
	mkdir -p $(CHECKS)/frozen
	git -C $(CHECKS_PROJECT) archive $(RTL_FROZEN) design.json rtl | tar -x -C $(CHECKS)/frozen
	$(CHECKS_TOOLS)/eqcheck/rtl.sh $(CHECKS)/frozen $(CHECKS_PROJECT) $(CHECKS)/eq-rtl

# the same proof with the units named in UNITS taken from the present sources on both sides,
# for an RTL change that touches only those units
UNITS ?=

equivalence-units:
	rm -rf $(CHECKS)/frozen-units
	mkdir -p $(CHECKS)/frozen-units
	git -C $(CHECKS_PROJECT) archive $(RTL_FROZEN) design.json rtl | tar -x -C $(CHECKS)/frozen-units
	$(CHECKS_TOOLS)/eqcheck/units.sh $(CHECKS)/frozen-units $(CHECKS_PROJECT) $(CHECKS)/eq-units $(UNITS)

# synthesized netlist from x through every reset at its minimum length
xcheck:
	$(CHECKS_TOOLS)/xcheck/run.sh $(CHECKS_FLOW)/1_synth.v $(CHECKS)/xcheck

# routed netlist in shift mode, every chain from scan_in to scan_out
scan-shift:
	$(CHECKS_TOOLS)/scan_shift/run.sh $(CHECKS_NETLIST) $(CHECKS_FLOW)/scan_chains.rpt $(CHECKS)/scan

# each case passes when its check fails with a finding
equivalence-case:
	mkdir -p $(CHECKS)/cases
	python3 $(CHECKS_CASES)/equivalence/invert_ready.py $(CHECKS_NETLIST) $(CHECKS)/cases/invert_ready.v
	$(CHECKS_TOOLS)/eqcheck/run.sh $(CHECKS)/cases/invert_ready.v $(CHECKS)/cases/eq; \
	  status=$$?; [ $$status -eq 1 ] && echo "equivalence-case: caught" || { echo "equivalence-case: missed"; exit 1; }

equivalence-rtl-case:
	mkdir -p $(CHECKS)/cases
	python3 $(CHECKS_CASES)/equivalence/early_ready.py $(CHECKS_PROJECT) $(CHECKS)/cases/early_ready
	$(CHECKS_TOOLS)/eqcheck/rtl.sh $(CHECKS_PROJECT) $(CHECKS)/cases/early_ready $(CHECKS)/cases/eq-rtl; \
	  status=$$?; [ $$status -eq 1 ] && echo "equivalence-rtl-case: caught" || { echo "equivalence-rtl-case: missed"; exit 1; }

# a transmit lane idle word changed: caught with the lane unnamed, equal with it named
equivalence-units-case:
	rm -rf $(CHECKS)/cases/frozen
	mkdir -p $(CHECKS)/cases/frozen
	git -C $(CHECKS_PROJECT) archive $(RTL_FROZEN) design.json rtl | tar -x -C $(CHECKS)/cases/frozen
	python3 $(CHECKS_CASES)/equivalence/idle_word.py $(CHECKS_PROJECT) $(CHECKS)/cases/idle_word
	$(CHECKS_TOOLS)/eqcheck/units.sh $(CHECKS)/cases/frozen $(CHECKS)/cases/idle_word $(CHECKS)/cases/eq-unnamed \
	  map_count blk_buffer; \
	  status=$$?; [ $$status -eq 1 ] && echo "equivalence-units-case: caught" || { echo "equivalence-units-case: missed"; exit 1; }
	$(CHECKS_TOOLS)/eqcheck/units.sh $(CHECKS)/cases/frozen $(CHECKS)/cases/idle_word $(CHECKS)/cases/eq-named \
	  map_count blk_buffer ltx_lane; \
	  status=$$?; [ $$status -eq 0 ] && echo "equivalence-units-case: equal with ltx_lane named" \
	  || { echo "equivalence-units-case: ltx_lane named, exit $$status"; exit 1; }

xcheck-case:
	mkdir -p $(CHECKS)/cases
	python3 $(CHECKS_CASES)/xcheck/shut_gate.py $(CHECKS_FLOW)/1_synth.v $(CHECKS)/cases/shut_gate.v
	$(CHECKS_TOOLS)/xcheck/run.sh $(CHECKS)/cases/shut_gate.v $(CHECKS)/cases/xcheck; \
	  status=$$?; [ $$status -ne 0 ] && grep -q "xcheck: FAIL" $(CHECKS)/cases/xcheck/sim.log \
	  && echo "xcheck-case: caught" || { echo "xcheck-case: missed"; exit 1; }

scan-shift-case:
	mkdir -p $(CHECKS)/cases
	python3 $(CHECKS_CASES)/scan_shift/cut_chain.py $(CHECKS_NETLIST) $(CHECKS_FLOW)/scan_chains.rpt \
	  $(CHECKS)/cases/cut_chain.v 3
	$(CHECKS_TOOLS)/scan_shift/run.sh $(CHECKS)/cases/cut_chain.v $(CHECKS_FLOW)/scan_chains.rpt $(CHECKS)/cases/scan; \
	  status=$$?; [ $$status -ne 0 ] && grep -q "scan shift: FAIL" $(CHECKS)/cases/scan/sim.log \
	  && echo "scan-shift-case: caught" || { echo "scan-shift-case: missed"; exit 1; }

checks-cases: equivalence-case equivalence-rtl-case equivalence-units-case xcheck-case scan-shift-case
