# block fgm: flow, checks and hand-off views
SIGNOFF_CONFIG := signoff/fgm.toml
FLOW_BUILD := build/flow
JOBS ?= 4

.PHONY: ci ci-function ci-flow unit flow-gate check-cases early floorplan-check equivalence-gate signoff views clean

# the landing check: function in parallel with the full-size flow through detailed routing
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff-ci/function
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
check-cases:
	! python3 scripts/flow_gate.py tests/cases/flow_gate tests/cases/flow_gate/pending
	! python3 scripts/unit_gate.py tests/cases/unit_gate/summary.txt tests/cases/unit_gate/pending
	$(MAKE) -C flow check-cases
	$(MAKE) xcheck-case scan-shift-case

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def -j $(JOBS) --out build/signoff-ci/early

floorplan-check:
	$(MAKE) -C flow check-floorplan

-include tools/checks.mk

# the whole sign-off from a clean build
signoff:
	$(MAKE) -C flow final
	$(MAKE) xcheck scan-shift
	signoff run $(SIGNOFF_CONFIG) -j 8

# views for the chip, from the final layout, each read back by its check
views:
	$(MAKE) -C flow views

clean:
	rm -rf build/flow build/signoff build/signoff-ci build/views
