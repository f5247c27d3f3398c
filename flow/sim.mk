# Scan, reset and reset offset simulation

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

# RTL bench of review finding R2-4

OFFSET_OUT := $(SIM_OUT)/reset_offset
OFFSET_IMAGE := $(OFFSET_OUT)/reset_offset_tb.vvp
OFFSET_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
OFFSET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mythen_ec.json"))["files"]))')
OFFSET_MODELS := $(OFFSET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(OFFSET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(OFFSET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(OFFSET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OFFSET_CASES := late0 late1 late2 late3 early0
OFFSET_TARGETS := $(addprefix reset-offset-,$(OFFSET_CASES))

.PHONY: reset-offset reset-offset-bad $(OFFSET_TARGETS)

# Compile both copies of the top with the kit's clock gate and SRAM models
# FUNCTIONAL selects the SRAM model without timing checks. Icarus reports
# "sorry" for every specify block of the cell library, which it ignores
# without -gspecify, so those lines stay in the compile log.
$(OFFSET_IMAGE): tb/reset_offset_tb.sv designs/mythen_ec.json $(OFFSET_RTL) $(OFFSET_MODELS)
	@mkdir -p $(@D)
	@echo "reset-offset: compiling, log in $(OFFSET_OUT)/compile.log"
	@iverilog -g2012 -DFUNCTIONAL -s reset_offset_tb -o $@ $(OFFSET_RTL) $(OFFSET_MODELS) tb/reset_offset_tb.sv \
	  > $(OFFSET_OUT)/compile.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(OFFSET_OUT)/compile.log | tail -n 20; rm -f $@; echo "reset-offset: compile failed"; exit 1; }

# Release one partition of the second copy a cycle after the top, or before it
# for the early case, and hold every output to the first copy
$(OFFSET_TARGETS): reset-offset-%: $(OFFSET_IMAGE)
	@echo "reset-offset: u_leg$(subst early,,$(subst late,,$*)) $(if $(findstring early,$*),one cycle before,one cycle after) the top, log in $(OFFSET_OUT)/$*.log"
	@vvp -n -l $(OFFSET_OUT)/$*.log $(OFFSET_IMAGE) +leg=$(subst early,,$(subst late,,$*)) +late_cycles=$(if $(findstring early,$*),-1,1) || \
	  { echo "reset-offset: $* failed"; exit 1; }
	@grep -q "^PASS  " $(OFFSET_OUT)/$*.log || { echo "reset-offset: $* gave no PASS line"; exit 1; }

reset-offset: $(OFFSET_TARGETS)
	@grep -h "^PASS  " $(foreach case,$(OFFSET_CASES),$(OFFSET_OUT)/$(case).log)
	@echo "reset-offset: every output matched with each partition a cycle apart from the top"

# Give u_leg1 of the second copy a slot parity counted from its own reset. Released
# with the top it must still pass. Released a cycle late it must fail on one of its
# own outputs, with its parity inverted against the top's.
reset-offset-bad: $(OFFSET_IMAGE)
	@echo "reset-offset-bad: u_leg1 on its own parity, released with the top, which must pass"
	@vvp -n -l $(OFFSET_OUT)/own_parity_aligned.log $(OFFSET_IMAGE) +leg=1 +late_cycles=0 +own_parity || \
	  { echo "reset-offset-bad: the bench failed on its own parity without an offset, see $(OFFSET_OUT)/own_parity_aligned.log"; exit 1; }
	@grep -q "^PASS  " $(OFFSET_OUT)/own_parity_aligned.log || { echo "reset-offset-bad: no PASS line without an offset"; exit 1; }
	@echo "reset-offset-bad: u_leg1 on its own parity, released a cycle late, which must fail"
	@if vvp -n -l $(OFFSET_OUT)/own_parity_late.log $(OFFSET_IMAGE) +leg=1 +late_cycles=1 +own_parity; then \
	  echo "reset-offset-bad: the bench passed a partition on its own parity"; exit 1; fi
	@grep -q "u_leg1 of the offset copy takes its own parity, which is inverted against the top's" $(OFFSET_OUT)/own_parity_late.log || \
	  { echo "reset-offset-bad: the parity of u_leg1 was not inverted, see $(OFFSET_OUT)/own_parity_late.log"; exit 1; }
	@grep -q "^FAIL  cycle [0-9]*: u_leg1 [a-z_]*, reference [0-9a-fxz]*, offset [0-9a-fxz]*$$" $(OFFSET_OUT)/own_parity_late.log || \
	  { echo "reset-offset-bad: the bench did not fail on an output of u_leg1, see $(OFFSET_OUT)/own_parity_late.log"; exit 1; }
	@echo "reset-offset-bad: the bench failed on u_leg1 with its own parity, as it must"
