# Full build and sign-off

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4

# Renew runs/signoff.csv from these runs
# Global placement differs from one build to the next on the same thread count, so a
# fresh build moves the figures that the record check compares. Commit the file after
# the run. Set SIGNOFF_RECORD empty to compare against the committed figures instead.
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-build signoff-runs signoff-scripts

# Rebuild both levels to their layouts, run the sign-off command at both levels and
# the project's own checks, and fail at the end if any of them failed
signoff: signoff-build
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; exit 1; fi; \
	echo "signoff: both sign-off runs and the project's checks passed"

signoff-build:
	$(MAKE) BLOCK=mythen_leg gds
	$(MAKE) views
	$(MAKE) top-gds

# Run the partition first, since the top's check of its levels reads the partition's verdict
signoff-runs:
	@status=0; \
	signoff run signoff/mythen_leg.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mythen_leg || status=1; \
	signoff run signoff/mythen_ec.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mythen_ec || status=1; \
	exit $$status

# The top's own views for chip integration come last, from the routed top
signoff-scripts: flat-timing ir-sum scan-sim-leg scan-sim-top reset-x-leg reset-x-top reset-sweep top-views
	openroad -python -exit scripts/check_floorplan.py -- mythen_leg build/mythen_leg/3_place.odb
	openroad -python -exit scripts/check_floorplan.py -- mythen_leg build/mythen_leg/6_final.odb
	openroad -python -exit scripts/check_floorplan.py -- mythen_ec build/mythen_ec/6_final.odb
	$(MAKE) antenna-strict ANTENNA_BLOCK=mythen_leg
	$(MAKE) antenna-strict ANTENNA_BLOCK=mythen_ec
