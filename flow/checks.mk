# Checks across both levels

FLAT_OUT := build/flat
FLAT_PLACED := $(FLAT_OUT)/placed
FLAT_BAD := $(FLAT_OUT)/bad
FLAT_LEG_OUT ?= build/signoff/mythen_leg
FLAT_TOP_OUT ?= build/signoff/mythen_ec
FLAT_JOBS ?= 2

.PHONY: flat-timing flat-timing-placed flat-timing-bad ir-sum ir-sum-bad antenna-strict antenna-strict-bad rebudget mtbf \
  reset-sweep reset-sweep-bad

# Time both levels flat from the sign-off runs' netlists and extracted parasitics
flat-timing:
	python3 scripts/flat_timing.py --leg-out $(FLAT_LEG_OUT) --top-out $(FLAT_TOP_OUT) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

# Split each partition port's slack between the levels, from flat timing of the sign-off runs
# Each bus's worst context sets the top's share. The budgets were moved once, from the first
# budget by flat timing of build Z (runs/rebudget.rst); on a later build this shows the
# split without moving them again.
# core_rst_n is bounded by set_max_delay in functional mode only, and is split like a bus in shift mode.
REBUDGET_OUT ?= build/rebudget
# REBUDGET_FIRST=1 records each port's first budget (4.36 ns func, 16.0 ns shift, -min 0) as the one before
REBUDGET_FIRST ?=
LEG_TIMING := $(FLAT_LEG_OUT)/timing
rebudget:
	python3 scripts/flat_timing.py --leg-out $(FLAT_LEG_OUT) --top-out $(FLAT_TOP_OUT) --modes func,shift --corners slow,fast --jobs $(FLAT_JOBS) --out $(REBUDGET_OUT)/flat
	for mode in func shift; do \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    PORT_MODE=$$mode PORT_CORNER=$${corner%%:*} PORT_NETLIST=$(FLAT_LEG_OUT)/layout/final.v \
	      PORT_SPEF=$(FLAT_LEG_OUT)/parasitics/$${corner#*:}.spef PORT_SDC=$(LEG_TIMING)/$$mode/$${corner#*:}/effective.sdc \
	      PORT_LIBRARY=$(REBUDGET_OUT)/flat/lib PORT_OUT=$(REBUDGET_OUT)/partition_$${mode}_$${corner%%:*}.csv \
	      sta -no_init -no_splash -exit -threads 1 scripts/port_slack.tcl || exit 1; \
	  done; \
	  python3 scripts/rebudget.py --mode $$mode --bounded "$$(if [ $$mode = func ]; then echo core_rst_n; fi)" --sdc $(LEG_TIMING)/$$mode/slow_1p08V_125C/effective.sdc \
	    $(if $(REBUDGET_FIRST),--first "$$(if [ $$mode = func ]; then echo 4.36,0; else echo 16.0,0; fi)") \
	    --flat $(REBUDGET_OUT)/flat --partition $(REBUDGET_OUT) --out $(REBUDGET_OUT)/budgets_$$mode.csv || exit 1; \
	done

# Time the placed databases, with estimated parasitics and ideal clocks
flat-timing-placed:
	python3 scripts/flat_timing.py --from-placement --jobs $(FLAT_JOBS) --out $(FLAT_PLACED)

# Write the placed netlists once for the bad inputs below, whose outcome does not depend on their age
$(FLAT_PLACED)/mythen_ec/layout/final.v:
	python3 scripts/flat_timing.py --export-only --out $(FLAT_PLACED)

# Run flat timing on two bad inputs, where it must fail
# The first lacks the top's SPEF. The second reads the top's netlist in place of the
# partition's, so no context is linked.
flat-timing-bad: $(FLAT_PLACED)/mythen_ec/layout/final.v
	@rm -rf $(FLAT_BAD)/mythen_ec
	@mkdir -p $(FLAT_BAD)/mythen_ec/layout
	@cp $(FLAT_PLACED)/mythen_ec/layout/final.v $(FLAT_BAD)/mythen_ec/layout/final.v
	@if python3 scripts/flat_timing.py --leg-out $(FLAT_PLACED)/mythen_leg --top-out $(FLAT_BAD)/mythen_ec \
	    --parasitics estimated --clocks ideal --out $(FLAT_BAD) > $(FLAT_BAD)/missing_spef.log 2>&1; then \
	  echo "flat-timing-bad: flat timing passed without the top's SPEF"; exit 1; fi
	@grep "FAIL missing" $(FLAT_BAD)/missing_spef.log
	@if FLAT_LEG_NETLIST=$(FLAT_PLACED)/mythen_ec/layout/final.v FLAT_TOP_NETLIST=$(FLAT_PLACED)/mythen_ec/layout/final.v \
	    FLAT_PARASITICS=none FLAT_CLOCKS=ideal FLAT_OUT=$(FLAT_BAD)/unlinked FLAT_LIBRARY=$(FLAT_BAD)/lib \
	    sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_BAD)/unlinked.log 2>&1; then \
	  echo "flat-timing-bad: flat timing passed with no partition netlist"; exit 1; fi
	@grep -m 2 "FAIL unlinked" $(FLAT_BAD)/unlinked.log
	@echo "flat-timing-bad: flat timing failed on both bad inputs, as it must"

# Add the two levels' static IR drops
ir-sum:
	python3 scripts/ir_sum.py --leg $(FLAT_LEG_OUT)/report.json --top $(FLAT_TOP_OUT)/report.json

# Add two made-up drops of 1.45% and 1.62% on VDD, which exceed the limit together
ir-sum-bad:
	@mkdir -p $(FLAT_BAD)
	@printf '%s\n' '{"note": "made up by make ir-sum-bad", "verdict": "PASS", "figures": {"ir_drop_pct": 1.45}, "checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", "text": "1.45 % (at most 1.5)"}, {"name": "drop/VSS", "status": "pass", "text": "0.9 % (at most 1.5)"}]}}}' > $(FLAT_BAD)/ir_leg.json
	@printf '%s\n' '{"note": "made up by make ir-sum-bad", "verdict": "FAIL", "figures": {"ir_drop_pct": 1.62}, "checks": {"ir": {"status": "fail", "items": [{"name": "drop/VDD", "status": "fail", "text": "1.62 % (at most 1.5)"}, {"name": "drop/VSS", "status": "pass", "text": "1.1 % (at most 1.5)"}]}}}' > $(FLAT_BAD)/ir_top.json
	@if python3 scripts/ir_sum.py --leg $(FLAT_BAD)/ir_leg.json --top $(FLAT_BAD)/ir_top.json > $(FLAT_BAD)/ir_sum.log 2>&1; then \
	  cat $(FLAT_BAD)/ir_sum.log; echo "ir-sum-bad: the IR sum passed 3.07% on VDD"; exit 1; fi
	@grep "FAIL VDD" $(FLAT_BAD)/ir_sum.log
	@echo "ir-sum-bad: the IR sum failed on the made-up drops, as it must"

# Strict antenna check of a routed layout, the top's unless ANTENNA_BLOCK=mythen_leg
ANTENNA_BLOCK ?= mythen_ec
ANTENNA_GDS ?= build/$(ANTENNA_BLOCK)/6_final.gds
ANTENNA_OUT := build/antenna
ANTENNA_THREADS ?= 1
ANTENNA_TIMEOUT ?= 10800

antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(ANTENNA_BLOCK) \
	  --out $(ANTENNA_OUT)/$(ANTENNA_BLOCK) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# Run the strict check on two small gates, where it must fail, and on a protected one, where it must pass
# The second bad gate reaches its diode only through Metal2, which the kit's deck lets pass.
antenna-strict-bad:
	@mkdir -p $(ANTENNA_OUT)/cases
	$(PYTHON_EXE) tests/cases/antenna_gate.py antenna_bad $(ANTENNA_OUT)/cases/antenna_bad.gds
	$(PYTHON_EXE) tests/cases/antenna_gate.py antenna_clean $(ANTENNA_OUT)/cases/antenna_clean.gds
	@if $(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_OUT)/cases/antenna_bad.gds --top antenna_bad \
	    --out $(ANTENNA_OUT)/antenna_bad --threads 1 --timeout 600 > $(ANTENNA_OUT)/antenna_bad.log 2>&1; then \
	  cat $(ANTENNA_OUT)/antenna_bad.log; echo "antenna-strict-bad: the check passed two unprotected gates"; exit 1; fi
	@grep "FAIL Ant\|gate in\|FAIL antenna_bad" $(ANTENNA_OUT)/antenna_bad.log
	@test "$$(grep -c '^antenna_strict: gate in' $(ANTENNA_OUT)/antenna_bad.log)" = 2 || \
	  { echo "antenna-strict-bad: the check did not mark both gates"; exit 1; }
	@$(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_OUT)/cases/antenna_clean.gds --top antenna_clean \
	    --out $(ANTENNA_OUT)/antenna_clean --threads 1 --timeout 600 > $(ANTENNA_OUT)/antenna_clean.log 2>&1 || \
	  { cat $(ANTENNA_OUT)/antenna_clean.log; echo "antenna-strict-bad: the check failed a protected gate"; exit 1; }
	@grep "PASS" $(ANTENNA_OUT)/antenna_clean.log
	@echo "antenna-strict-bad: the check failed both bad gates and passed the protected one, as it must"

# Characterize the synchronizer cell in ngspice and hold each synchronizer's MTBF to its target
# The resolution times are the sign-off slacks listed in scripts/mtbf/synchronizers.csv.
mtbf:
	python3 scripts/mtbf/mtbf.py --out build/mtbf

# Sweep a register reset across a reg_clk edge on the bridge's netlist with cell delays
# A request held through the reset must not pass, and a new one raised after it must,
# at every offset from -3 to +1 ns in 5 ps steps, at the slow and the fast corner.
RESET_SWEEP_OUT := build/reset_sweep
RESET_SWEEP_JOBS ?= 4
RESET_SWEEP := python3 scripts/reset_sweep/reset_sweep.py --jobs $(RESET_SWEEP_JOBS)
RESET_RACE := $(RESET_SWEEP_OUT)/race

reset-sweep:
	$(RESET_SWEEP) --bridge rtl/ec_reg_bridge.sv --out $(RESET_SWEEP_OUT)/present

# Sweep the bridge of b182e01, where reset_held and armed both sample the asserted rst_n
# Requests must pass at both corners, and nothing else may fail.
reset-sweep-bad:
	@mkdir -p $(RESET_RACE)
	@patch -s -F 0 -r - -o - rtl/ec_reg_bridge.sv tests/cases/reg_bridge_reset_race.patch > $(RESET_RACE)/ec_reg_bridge.sv || \
	  { echo "reset-sweep-bad: tests/cases/reg_bridge_reset_race.patch no longer applies to rtl/ec_reg_bridge.sv"; exit 1; }
	@grep -q "reset_held <= !rst_n;" $(RESET_RACE)/ec_reg_bridge.sv || \
	  { echo "reset-sweep-bad: the patched bridge has no reset_held register"; exit 1; }
	@echo "reset-sweep-bad: sweeping the bridge of b182e01, which must fail, log in $(RESET_RACE).log"
	@{ $(RESET_SWEEP) --bridge $(RESET_RACE)/ec_reg_bridge.sv --out $(RESET_RACE); echo $$? > $(RESET_RACE).status; } | \
	  tee $(RESET_RACE).log
	@if [ "$$(cat $(RESET_RACE).status)" = 0 ]; then echo "reset-sweep-bad: the sweep passed the bridge of b182e01"; exit 1; fi
	@for corner in slow fast; do \
	  grep -q "^FAIL  $$corner held: requests passed at" $(RESET_RACE).log || \
	    { echo "reset-sweep-bad: no request passed at the $$corner corner"; exit 1; }; \
	  for check in runs coverage control; do \
	    grep -q "^PASS  $$corner $$check:" $(RESET_RACE).log || \
	      { echo "reset-sweep-bad: the $$corner $$check check failed as well, see $(RESET_RACE).log"; exit 1; }; \
	  done; \
	done
	@test "$$(grep -c '^FAIL  ' $(RESET_RACE).log)" = 2 || \
	  { echo "reset-sweep-bad: more failed than the two held sweeps, see $(RESET_RACE).log"; exit 1; }
	@echo "reset-sweep-bad: the sweep failed on the bridge of b182e01 at both corners, as it must"
