# Gate-level scan and reset simulation

SIM := python3 scripts/scan_sim/scan_sim.py
SIM_OUT := build/sim
SIM_BAD := $(SIM_OUT)/bad

# Netlists default to each block's final netlist, or to one written from its newest database
LEG_NETLIST ?=
TOP_NETLIST ?=
SIM_LEG_ARGS := $(if $(LEG_NETLIST),--netlist $(LEG_NETLIST))
SIM_TOP_ARGS := $(if $(TOP_NETLIST),--netlist $(TOP_NETLIST)) $(if $(LEG_NETLIST),--leg-netlist $(LEG_NETLIST))

.PHONY: scan-sim-leg scan-sim-top scan-sim-bad reset-x-leg reset-x-top reset-x-bad

# Shift through every chain
scan-sim-leg:
	$(SIM) scan mythen_leg $(SIM_LEG_ARGS)

scan-sim-top:
	$(SIM) scan mythen_ec $(SIM_TOP_ARGS)

# Release both resets after their minimum lengths, then look for unknown control outputs
reset-x-leg:
	$(SIM) reset mythen_leg $(SIM_LEG_ARGS)

reset-x-top:
	$(SIM) reset mythen_ec $(SIM_TOP_ARGS)

# Swap the SCD pins of one flip-flop in chain 2 and one in chain 5 of a copy of the
# partition netlist. Both the traced structure and the shifted data must fail on it.
scan-sim-bad:
	@mkdir -p $(SIM_BAD)/scan
	$(SIM) damage mythen_leg $(SIM_LEG_ARGS) --output $(SIM_BAD)/mythen_leg_swapped.v
	@if $(SIM) scan mythen_leg --netlist $(SIM_BAD)/mythen_leg_swapped.v --out $(SIM_BAD)/scan > $(SIM_BAD)/scan.log 2>&1; then \
	  echo "scan-sim-bad: the scan check passed a netlist with swapped SCD pins"; exit 1; fi
	@grep "^FAIL\|FAIL$$" $(SIM_BAD)/scan.log
	@grep -q "^PASS  simulation" $(SIM_BAD)/scan.log || { echo "scan-sim-bad: the simulation did not run, see $(SIM_BAD)/scan.log"; exit 1; }
	@for k in 2 5; do \
	  grep -q "^FAIL  chain $$k structure" $(SIM_BAD)/scan.log && grep -q "^ *$$k .*FAIL$$" $(SIM_BAD)/scan.log || \
	    { echo "scan-sim-bad: chain $$k was not caught, see $(SIM_BAD)/scan.log"; exit 1; }; \
	done
	@echo "scan-sim-bad: the scan check failed on chains 2 and 5, as it must"

# Keep both resets high, so that the control outputs must stay unknown
reset-x-bad:
	@mkdir -p $(SIM_BAD)/reset
	@if $(SIM) reset mythen_leg $(SIM_LEG_ARGS) --skip-reset --out $(SIM_BAD)/reset > $(SIM_BAD)/reset.log 2>&1; then \
	  echo "reset-x-bad: the reset check passed without a reset"; exit 1; fi
	@grep "^FAIL" $(SIM_BAD)/reset.log
	@grep -q "^PASS  simulation" $(SIM_BAD)/reset.log || { echo "reset-x-bad: the simulation did not run, see $(SIM_BAD)/reset.log"; exit 1; }
	@grep -q "^FAIL  echo_valid known" $(SIM_BAD)/reset.log || { echo "reset-x-bad: echo_valid was not caught, see $(SIM_BAD)/reset.log"; exit 1; }
	@echo "reset-x-bad: the reset check failed without a reset, as it must"
