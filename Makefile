# block fgm: flow, checks and hand-off views
SIGNOFF_CONFIG := signoff/fgm.toml
FLOW_BUILD := build/flow
JOBS ?= 4

.PHONY: ci ci-function ci-flow unit flow-gate check-cases lane-table-cases early floorplan-check floorplan-gate equivalence-gate
.PHONY: signoff own-checks own-xcheck own-scan-shift own-equivalence own-clocks own-floorplan lane-table picture views clean
.PHONY: formal

# the landing check: function in parallel with the full-size flow through detailed routing
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff-ci/function
	$(MAKE) unit

# unit testbenches; a failing one passes the landing only while signoff/pending lists it as unit:NAME
unit:
	mkdir -p build/unit
	sh tests/unit/run.sh > build/unit/summary.txt || true
	cat build/unit/summary.txt
	python3 scripts/unit_gate.py build/unit/summary.txt signoff/pending

ci-flow:
	$(MAKE) -C flow route
	$(MAKE) flow-gate
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) equivalence-gate

# the routed netlist against the RTL; a miss passes the landing only while signoff/pending lists it
equivalence-gate:
	@if $(MAKE) equivalence; then \
	  if grep -q '^flow_equivalence ' signoff/pending; then echo "equivalence passes: remove flow_equivalence from signoff/pending"; exit 1; fi; \
	elif grep -q '^flow_equivalence ' signoff/pending; then \
	  echo "equivalence: open (listed as flow_equivalence)"; \
	else \
	  echo "equivalence: FAIL (not listed in signoff/pending)"; exit 1; \
	fi

flow-gate:
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -no_splash scripts/route_gate.tcl > $(FLOW_BUILD)/logs/route_gate.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/route_gate.log; exit 1)
	python3 scripts/flow_gate.py $(FLOW_BUILD) signoff/pending

# the gate must fail on a run whose setup miss is not listed
check-cases: lane-table-cases
	! python3 scripts/flow_gate.py tests/cases/flow_gate tests/cases/flow_gate/pending
	! python3 scripts/unit_gate.py tests/cases/unit_gate/summary.txt tests/cases/unit_gate/pending
	! python3 scripts/floorplan_gate.py tests/cases/floorplan_gate/density.log tests/cases/floorplan_gate/pending
	! python3 scripts/floorplan_gate.py tests/cases/floorplan_gate/chain_cut.log tests/cases/floorplan_gate/pending_both
	$(MAKE) -C flow check-cases
	$(MAKE) xcheck-case scan-shift-case

# a lane out of its window, a figure that is not a number, a report cut short, a lane worse than the frozen layout's
LANE_CASES := tests/cases/lane_table

lane-table-cases:
	@mkdir -p build/cases; failed=0; \
	for case in late_ss.txt:ff.txt nan_ss.txt:ff.txt ss.txt:cut_ff.txt; do \
	  ss=$${case%%:*}; ff=$${case##*:}; \
	  if python3 scripts/lane_table.py --run case --commit case --settings flow/settings/cts.tcl \
	    $(LANE_CASES)/$$ss $(LANE_CASES)/$$ff build/cases/lane_table.rst > build/cases/lane_table.log 2>&1; then \
	    failed=1; echo "missed $$ss $$ff"; \
	  elif grep -q "^FAIL" build/cases/lane_table.log; then \
	    echo "caught $$ss $$ff: $$(grep -m1 '^FAIL' build/cases/lane_table.log)"; \
	  else \
	    failed=1; echo "missed $$ss $$ff: no finding"; \
	  fi; \
	done; \
	if python3 scripts/lane_table.py --run case --commit case --settings flow/settings/cts.tcl \
	  --frozen $(LANE_CASES)/frozen_ss.txt $(LANE_CASES)/ff.txt $(LANE_CASES)/ss.txt $(LANE_CASES)/ff.txt \
	  build/cases/lane_table.rst > build/cases/lane_table.log 2>&1; then \
	  failed=1; echo "missed a lane that lost 4 ps against the frozen layout"; \
	elif grep -q "^FAIL tx lane 2 latest change" build/cases/lane_table.log; then \
	  echo "caught a lane that lost 4 ps: $$(grep -m1 '^FAIL' build/cases/lane_table.log)"; \
	else \
	  failed=1; echo "missed a lane that lost 4 ps: no finding"; \
	fi; exit $$failed

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def -j $(JOBS) --out build/signoff-ci/early

# the floorplan and scan check of the placed design; a finding passes the landing only while signoff/pending
# holds it under its key (scripts/floorplan_gate.py)
floorplan-check:
	@$(MAKE) --no-print-directory floorplan-gate CHECK_DEF=$(abspath $(FLOW_BUILD))/3_place.def

floorplan-gate:
	@mkdir -p $(FLOW_BUILD)/logs; $(MAKE) --no-print-directory -C flow check-floorplan CHECK_DEF=$(abspath $(CHECK_DEF)) > $(FLOW_BUILD)/logs/floorplan_gate.log 2>&1; \
	cat $(FLOW_BUILD)/logs/floorplan_gate.log; \
	grep -q "^slvt check: pass" $(FLOW_BUILD)/logs/floorplan_gate.log || { echo "floorplan gate: FAIL (SLVT share)"; exit 1; }; \
	python3 scripts/floorplan_gate.py $(FLOW_BUILD)/logs/check_floorplan.log signoff/pending

-include tools/checks.mk

# the whole sign-off from a clean build: every own check reports and the sign-off command runs before a miss
# of any of them fails the make; SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) -C flow final
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# own checks of the final layout and its netlists
OWN_CHECKS := xcheck scan-shift equivalence clocks floorplan
FINAL_NETLIST := $(abspath $(FLOW_BUILD))/6_final.v

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; \
	  if $(MAKE) --no-print-directory own-$$check; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own checks: pass, but for the items that signoff/pending holds open (printed as open above)"

own-xcheck:
	@$(MAKE) --no-print-directory xcheck

own-scan-shift:
	@$(MAKE) --no-print-directory scan-shift CHECKS_NETLIST=$(FINAL_NETLIST)

own-equivalence:
	@$(MAKE) --no-print-directory equivalence CHECKS_NETLIST=$(FINAL_NETLIST)

own-clocks:
	@$(MAKE) --no-print-directory -C flow lane-table

own-floorplan:
	@$(MAKE) --no-print-directory floorplan-gate CHECK_DEF=$(abspath $(FLOW_BUILD))/6_final.def

# the lane table in doc/ from the final layout, at SS and FF
lane-table:
	$(MAKE) -C flow lane-table

# the README's floorplan picture from the final layout
picture:
	$(MAKE) -C flow picture

# views for the chip, from the final layout, each read back by its check
views:
	$(MAKE) -C flow views

# the receive output pacing never reads an empty queue: a proof by induction, and a cover that reaches a read
# in the same setup; the RTL is read without its own concurrent assertions
FORMAL_BUILD := build/formal
FORMAL_RTL := fgm_pkg blk_buffer blk_bank blk_pair_fifo dmp_nco rr_arbiter

formal:
	rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)/rtl
	for f in $(FORMAL_RTL); do perl -0pe 's/(\w+:\s*)?assert property\s*\([^;]*\);//g' rtl/$$f.sv > $(FORMAL_BUILD)/rtl/$$f.sv; done
	cp tests/formal/rx_read_grant.sv tests/formal/rx_read_grant_models.sv tests/formal/rx_read_grant_*.sby $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && sby -f rx_read_grant_cover.sby
	cd $(FORMAL_BUILD) && sby -f rx_read_grant_prove.sby

clean:
	rm -rf build/flow build/signoff build/signoff-ci build/views
