# MYTHEN-EC top level and partition views

TOP_OUT := build/mythen_ec
TOP_LOGS := $(TOP_OUT)/logs
TOP_HASHES := $(TOP_OUT)/inputs
LEG_OUT := build/mythen_leg
LEG_VIEWS := $(LEG_OUT)/views
LEG_VIEW_SOURCE ?= $(LEG_OUT)/6_final.odb
TOP_RUN := BLOCK=mythen_ec NUM_THREADS=$(NUM_THREADS)
VIEW_RUN := BLOCK=mythen_leg NUM_THREADS=$(NUM_THREADS) VIEW_SOURCE=$(LEG_VIEW_SOURCE)

TOP_VIEWS := $(TOP_OUT)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/mythen_ec.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/mythen_ec_$(corner).lib)
TOP_VIEW_RUN := BLOCK=mythen_ec NUM_THREADS=$(NUM_THREADS) VIEW_SOURCE=$(TOP_OUT)/6_final.odb

.PHONY: top-views views top-synth top-floorplan top-place top-cts top-grt top-route top-route-rc top-eco top-final top-gds top-image top-image-final top-early

LEG_VIEW_FILES := $(LEG_VIEWS)/mythen_leg.lef $(foreach corner,slow typ fast,$(LEG_VIEWS)/mythen_leg_$(corner).lib)

views: $(LEG_VIEW_FILES)
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb
top-cts: $(TOP_OUT)/4_cts.odb
top-grt: $(TOP_OUT)/5_1_grt.odb
top-route: $(TOP_OUT)/5_route.odb
top-route-rc: $(TOP_OUT)/5_route_slow.spef
top-eco: $(TOP_OUT)/5_2_eco.odb
top-final: $(TOP_OUT)/6_final.odb
top-gds: $(TOP_OUT)/6_final.gds
top-image: $(TOP_OUT)/3_place.png
top-image-final: $(TOP_OUT)/6_final.png

# Record what the views and each top stage read, as for the partition's stages
$(LEG_OUT)/inputs/views.txt: $(LEG_VIEW_SOURCE) FORCE
	$(call write_inputs,mythen_leg,views,VIEW_SOURCE=$(LEG_VIEW_SOURCE))

$(TOP_HASHES)/%.txt: FORCE
	$(call write_inputs,mythen_ec,$*)

$(TOP_HASHES)/synth.txt: $(LEG_VIEW_FILES)
$(TOP_HASHES)/floorplan.txt: $(TOP_OUT)/1_synth.v $(LEG_VIEW_FILES)
$(TOP_HASHES)/place.txt: $(TOP_OUT)/2_floorplan.odb
$(TOP_HASHES)/cts.txt: $(TOP_OUT)/3_place.odb
$(TOP_HASHES)/grt.txt: $(TOP_OUT)/4_cts.odb
$(TOP_HASHES)/route.txt: $(TOP_OUT)/5_1_grt.odb
$(TOP_HASHES)/rc.txt: $(TOP_OUT)/5_route.odb
$(TOP_HASHES)/eco.txt: $(TOP_OUT)/5_route.odb $(TOP_OUT)/5_route_slow.spef
$(TOP_HASHES)/final.txt: $(TOP_OUT)/$(call final_source,mythen_ec).odb
$(TOP_HASHES)/gds.txt: $(TOP_OUT)/6_final.odb $(LEG_OUT)/6_final.gds

# Write the partition's abstract and one timing view a corner, each in a session of its own
$(LEG_VIEWS)/mythen_leg.lef: $(LEG_OUT)/inputs/views.txt
	@mkdir -p $(LEG_OUT)/logs
	$(VIEW_RUN) VIEW=lef $(OPENROAD) flow/lib/views.tcl > $(LEG_OUT)/logs/views_lef.log 2>&1

$(LEG_VIEWS)/mythen_leg_%.lib: $(LEG_OUT)/inputs/views.txt
	@mkdir -p $(LEG_OUT)/logs
	$(VIEW_RUN) VIEW=$* $(OPENROAD) flow/lib/views.tcl > $(LEG_OUT)/logs/views_$*.log 2>&1

# Write the top's abstract and timing views for chip integration, as for the partition
top-views: $(TOP_VIEW_FILES)

$(TOP_HASHES)/views.txt: $(TOP_OUT)/6_final.odb FORCE
	$(call write_inputs,mythen_ec,views,VIEW_SOURCE=$(TOP_OUT)/6_final.odb)

$(TOP_VIEWS)/mythen_ec.lef: $(TOP_HASHES)/views.txt
	$(TOP_VIEW_RUN) VIEW=lef $(OPENROAD) flow/lib/views.tcl > $(TOP_LOGS)/views_lef.log 2>&1

$(TOP_VIEWS)/mythen_ec_%.lib: $(TOP_HASHES)/views.txt
	$(TOP_VIEW_RUN) VIEW=$* $(OPENROAD) flow/lib/views.tcl > $(TOP_LOGS)/views_$*.log 2>&1

# Run the top's stages with the partition's views
$(TOP_OUT)/1_synth.v: $(TOP_HASHES)/synth.txt
	@mkdir -p $(TOP_LOGS)
	$(TOP_RUN) yosys -c flow/mythen_ec/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1
	@grep -h "^synth:" $(TOP_LOGS)/1_synth.log

$(TOP_OUT)/2_floorplan.odb: $(TOP_HASHES)/floorplan.txt
	$(TOP_RUN) $(OPENROAD) flow/mythen_ec/top_floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1
	@grep -h "^floorplan:\|^2_floorplan:" $(TOP_LOGS)/2_floorplan.log

$(TOP_OUT)/3_place.odb: $(TOP_HASHES)/place.txt
	$(TOP_RUN) $(call openroad_stage,place) flow/mythen_ec/top_place.tcl > $(TOP_LOGS)/3_place.log 2>&1
	@grep -h "^3_global_place:\|^3_place:\|^utilization\|^group" $(TOP_LOGS)/3_place.log

# Take the top from the clock tree to its layout with the partition's stages
$(TOP_OUT)/4_cts.odb: $(TOP_HASHES)/cts.txt
	$(TOP_RUN) $(call openroad_stage,cts) flow/lib/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1
	@grep -h "^4_cts" $(TOP_LOGS)/4_cts.log

$(TOP_OUT)/5_1_grt.odb: $(TOP_HASHES)/grt.txt
	$(TOP_RUN) $(call openroad_stage,grt) flow/lib/grt.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1
	@grep -h "^5_1_grt\|^\[INFO GRT-0096\]" $(TOP_LOGS)/5_1_grt.log

$(TOP_OUT)/5_route.odb: $(TOP_HASHES)/route.txt
	$(TOP_RUN) $(OPENROAD) flow/lib/route.tcl > $(TOP_LOGS)/5_route.log 2>&1
	@grep -h "^5_route" $(TOP_LOGS)/5_route.log

$(TOP_OUT)/5_route_slow.spef: $(TOP_HASHES)/rc.txt
	$(TOP_RUN) $(OPENROAD) flow/lib/route_rc.tcl > $(TOP_LOGS)/5_route_rc.log 2>&1
	@grep -h "^5_route_rc" $(TOP_LOGS)/5_route_rc.log

$(TOP_OUT)/5_2_eco.odb: $(TOP_HASHES)/eco.txt
	$(TOP_RUN) $(OPENROAD) flow/lib/eco.tcl > $(TOP_LOGS)/5_2_eco.log 2>&1
	@grep -h "^5_2_eco" $(TOP_LOGS)/5_2_eco.log

$(TOP_OUT)/6_final.odb: $(TOP_HASHES)/final.txt
	$(TOP_RUN) $(OPENROAD) flow/lib/final.tcl > $(TOP_LOGS)/6_final.log 2>&1
	@grep -h "^6_final" $(TOP_LOGS)/6_final.log

$(TOP_OUT)/6_final.gds: $(TOP_HASHES)/gds.txt
	$(TOP_RUN) $(PYTHON_EXE) flow/lib/gds.py mythen_ec > $(TOP_LOGS)/6_gds.log 2>&1
	@grep -h "^gds:" $(TOP_LOGS)/6_gds.log

$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb
	$(TOP_RUN) STAGE=3_place xvfb-run -a openroad -no_init -gui -no_splash -exit flow/lib/image.tcl > $(TOP_LOGS)/3_place_image.log 2>&1

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.odb
	$(TOP_RUN) STAGE=6_final xvfb-run -a openroad -no_init -gui -no_splash -exit flow/lib/image.tcl > $(TOP_LOGS)/6_final_image.log 2>&1

# Hold the placed top's constraints to the specification
top-early: $(TOP_OUT)/3_place.odb
	signoff run signoff/mythen_ec.toml --early $(TOP_OUT)/3_place.odb --out $(TOP_OUT)/early
