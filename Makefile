# MYTHEN-EC build

BLOCK ?= mythen_leg
NUM_THREADS ?= 7
ROUTE_FROM = $(if $(filter trial,$(BLOCK)),$(OUT)/3_place.odb,$(OUT)/5_1_grt.odb)
OUT := build/$(BLOCK)
LOGS := $(OUT)/logs
HASHES := $(OUT)/inputs
# The database that the final stage is written from, as the level's setup names it
final_source = $(or $(shell sed -n 's/^set final(source) *//p' flow/$1/setup.tcl 2>/dev/null),5_route)

export BLOCK NUM_THREADS

.PHONY: synth floorplan place cts grt congestion route route-rc eco final gds image image-final trial clean-block FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
congestion: $(OUT)/reports/congestion.rpt
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
route-rc: $(OUT)/5_route_slow.spef
eco: $(OUT)/5_2_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
image: $(OUT)/3_place.png
image-final: $(OUT)/6_final.png

# Route one turned SRAM alone, to prove its pin access
trial:
	$(MAKE) BLOCK=trial route

# Record what each stage reads. The manifest file is rewritten only when its
# content changes, so a stage reruns on changed content and never on dates alone.
define write_inputs
	@mkdir -p $(@D)
	@$3 tclsh flow/lib/inputs.tcl $1 $2 $(call stage_threads,$2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$1 $2: inputs changed"; fi
endef

$(HASHES)/%.txt: FORCE
	$(call write_inputs,$(BLOCK),$*)

$(HASHES)/floorplan.txt: $(OUT)/1_synth.v
$(HASHES)/place.txt: $(OUT)/2_floorplan.odb
$(HASHES)/congestion.txt: $(OUT)/3_place.odb
$(HASHES)/cts.txt: $(OUT)/3_place.odb
$(HASHES)/grt.txt: $(OUT)/4_cts.odb
$(HASHES)/route.txt: $(ROUTE_FROM)
$(HASHES)/rc.txt: $(OUT)/5_route.odb
$(HASHES)/eco.txt: $(OUT)/5_route.odb $(OUT)/5_route_slow.spef
$(HASHES)/final.txt: $(OUT)/$(call final_source,$(BLOCK)).odb
$(HASHES)/gds.txt: $(OUT)/6_final.odb

# Run one stage with its log in $(LOGS)
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(BLOCK) $1: running, log in $(LOGS)/$1.log"
	@$2 > $(LOGS)/$1.log 2>&1 || { tail -n 20 $(LOGS)/$1.log; echo "$(BLOCK) $1: failed"; exit 1; }
	@grep -h "^$1:\|^3_global_place:\|^utilization\|^synth:\|^floorplan:\|^image:\|^Total  *[0-9]\|^\[INFO GRT-0096\]" $(LOGS)/$1.log || true
	@echo "$(BLOCK) $1: done"
endef

# OpenROAD runs each stage at a fixed path with a fixed environment (flow/fixed_path.sh).
# The stages that repair timing run on one thread, since their results otherwise follow
# the memory layout that the threads leave (runs/repeat.rst).
SERIAL_STAGES := place cts grt
stage_threads = $(if $(filter $1,$(SERIAL_STAGES)),1,$(NUM_THREADS))
openroad_stage = NUM_THREADS=$(call stage_threads,$1) flow/fixed_path.sh openroad -no_init -exit -threads $(call stage_threads,$1)
OPENROAD := $(call openroad_stage,any)

$(OUT)/1_synth.v: $(HASHES)/synth.txt
	$(call run_stage,1_synth,yosys -c flow/lib/synth.tcl)

$(OUT)/2_floorplan.odb: $(HASHES)/floorplan.txt
	$(call run_stage,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(OUT)/3_place.odb: $(HASHES)/place.txt
	$(call run_stage,3_place,$(call openroad_stage,place) flow/lib/place.tcl)

# Route globally on the placed block, with a report and a map of the overflow
$(OUT)/reports/congestion.rpt: $(HASHES)/congestion.txt
	$(call run_stage,congestion,xvfb-run -a openroad -no_init -gui -no_splash -exit -threads $(NUM_THREADS) flow/lib/congestion.tcl)

$(OUT)/4_cts.odb: $(HASHES)/cts.txt
	$(call run_stage,4_cts,$(call openroad_stage,cts) flow/lib/cts.tcl)

$(OUT)/5_1_grt.odb: $(HASHES)/grt.txt
	$(call run_stage,5_1_grt,$(call openroad_stage,grt) flow/lib/grt.tcl)

$(OUT)/5_route.odb: $(HASHES)/route.txt
	$(call run_stage,5_route,$(OPENROAD) flow/lib/route.tcl)

# Extract the routed database for the ECO; the fast corner's SPEF comes with the slow one's
$(OUT)/5_route_slow.spef: $(HASHES)/rc.txt
	$(call run_stage,5_route_rc,$(OPENROAD) flow/lib/route_rc.tcl)

$(OUT)/5_2_eco.odb: $(HASHES)/eco.txt
	$(call run_stage,5_2_eco,$(OPENROAD) flow/lib/eco.tcl)

$(OUT)/6_final.odb: $(HASHES)/final.txt
	$(call run_stage,6_final,$(OPENROAD) flow/lib/final.tcl)

$(OUT)/6_final.gds: $(HASHES)/gds.txt
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/lib/gds.py $(BLOCK))

# Picture of the placed block, drawn by the GUI on a virtual display
$(OUT)/3_place.png: $(OUT)/3_place.odb
	$(call run_stage,3_place_image,STAGE=3_place xvfb-run -a openroad -no_init -gui -no_splash -exit flow/lib/image.tcl)

# Picture of the routed block
$(OUT)/6_final.png: $(OUT)/6_final.odb
	$(call run_stage,6_final_image,STAGE=6_final xvfb-run -a openroad -no_init -gui -no_splash -exit flow/lib/image.tcl)

clean-block:
	rm -rf $(OUT)

include flow/mythen_ec/top.mk

# Bench at the far end of the lane range

LANES16 := build/lanes16
LANES16_SOURCE := rtl/mythen_pkg.sv

.PHONY: bench-lanes16

# Run the bench on a copy of the package with LANES = 16. The variant design file
# must match designs/mythen_ec.json in all but the package, or the run would test
# another file list.
bench-lanes16:
	@mkdir -p $(LANES16)
	@echo "// Generated by make bench-lanes16 from $(LANES16_SOURCE) with LANES set to 16, do not edit" > $(LANES16)/mythen_pkg.sv
	@sed -E 's/^(  localparam int LANES = )[0-9]+;/\116;/' $(LANES16_SOURCE) >> $(LANES16)/mythen_pkg.sv
	@grep -q "^  localparam int LANES = 16;" $(LANES16)/mythen_pkg.sv || { echo "bench-lanes16: no LANES parameter in $(LANES16_SOURCE)"; exit 1; }
	@python3 -c 'import json, sys; \
	main = json.load(open("designs/mythen_ec.json")); \
	variant = json.load(open("designs/mythen_ec_lanes16.json")); \
	main["files"] = [name.replace("rtl/mythen_pkg.sv", "$(LANES16)/mythen_pkg.sv") for name in main["files"]]; \
	sys.exit(0 if main == variant else "bench-lanes16: designs/mythen_ec_lanes16.json differs from designs/mythen_ec.json")'
	@echo "bench-lanes16: running the bench at 16 lanes"
	signoff run signoff/mythen_ec_lanes16.toml --only lock,design,bench -j $(NUM_THREADS) --out $(LANES16)/signoff
include ci.mk
include flow/checks.mk
include flow/sim.mk
include flow/signoff.mk
