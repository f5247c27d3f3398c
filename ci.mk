# Continuous integration

CI_OUT := build/ci
CI_THREADS ?= 8

.PHONY: ci ci-model ci-function ci-leg-place ci-checks ci-early

ci: ci-model ci-function ci-leg-place ci-checks ci-early
	@echo "ci: all steps passed"

# Test the reference model
ci-model:
	python3 -m pytest -q tests

# Check the locked limits, the design files, the bench and the mutants at both levels
ci-function:
	signoff run signoff/mythen_ec.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ec_function
	signoff run signoff/mythen_leg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/leg_function
	$(MAKE) bench-lanes16

# Take the partition through placement
ci-leg-place:
	$(MAKE) BLOCK=mythen_leg NUM_THREADS=$(CI_THREADS) place

# Hold the placed partition to its constraints, supplies and floorplan targets, and sweep
# a register reset across a reg_clk edge on the bridge's netlist
# Each check also runs once on a damaged input, where it must fail.
ci-checks:
	@mkdir -p $(CI_OUT)
	BLOCK=mythen_leg NUM_THREADS=$(CI_THREADS) ASYNC_INPUTS=core_rst_n openroad -no_init -exit scripts/check_placed.tcl
	openroad -python -exit scripts/check_floorplan.py -- mythen_leg build/mythen_leg/3_place.odb
	@if BLOCK=mythen_leg NUM_THREADS=$(CI_THREADS) ASYNC_INPUTS=core_rst_n SDC=tests/cases/bad_constraints.sdc \
	    openroad -no_init -exit scripts/check_placed.tcl > $(CI_OUT)/bad_constraints.log 2>&1; then \
	  echo "ci: check_placed passed a constraint that matches nothing"; exit 1; \
	else grep "^FAIL" $(CI_OUT)/bad_constraints.log; echo "ci: check_placed failed on the bad constraints, as it must"; fi
	SOURCE=build/mythen_leg/3_place.odb TARGET=$(CI_OUT)/bad_floorplan.odb openroad -no_init -exit tests/cases/bad_floorplan.tcl
	@if openroad -python -exit scripts/check_floorplan.py -- mythen_leg $(CI_OUT)/bad_floorplan.odb > $(CI_OUT)/bad_floorplan.log 2>&1; then \
	  echo "ci: check_floorplan passed a damaged floorplan"; exit 1; \
	else grep "^FAIL" $(CI_OUT)/bad_floorplan.log; echo "ci: check_floorplan failed on the damaged floorplan, as it must"; fi
	SOURCE=build/mythen_leg/3_place.odb TARGET=$(CI_OUT)/bad_chains.odb openroad -no_init -exit tests/cases/top_bad_chains.tcl
	@if openroad -python -exit scripts/check_floorplan.py -- mythen_leg $(CI_OUT)/bad_chains.odb > $(CI_OUT)/bad_chains.log 2>&1; then \
	  echo "ci: check_floorplan passed damaged scan chains"; exit 1; \
	else grep "^FAIL" $(CI_OUT)/bad_chains.log; echo "ci: check_floorplan failed on the damaged chains, as it must"; fi
	$(MAKE) ir-sum-bad
	$(MAKE) antenna-strict-bad
	$(MAKE) reset-sweep
	$(MAKE) reset-sweep-bad

# Hold each level's constraints to the specification before routing, the top's with
# views of the placed partition, since CI does not route
ci-early:
	signoff run signoff/mythen_leg.toml --early build/mythen_leg/3_place.odb --out $(CI_OUT)/leg_early
	$(MAKE) NUM_THREADS=$(CI_THREADS) LEG_VIEW_SOURCE=build/mythen_leg/3_place.odb views top-synth
	signoff run signoff/mythen_ec.toml --early build/mythen_ec/1_synth.v --out $(CI_OUT)/ec_early
