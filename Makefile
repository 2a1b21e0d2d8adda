# Ameland-AGE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Date every source by its last change in content, so that make redoes a stage only for a real change
ifeq ($(filter help,$(MAKECMDGOALS)),)
$(info $(shell python3 scripts/content_times.py build/content_times.json))
endif

include eco/eco.mk
include derivative/s64.mk
include tools/tools.mk
include flow/age_channel/flow.mk
include flow/age_channel_eco/flow.mk
include flow/age_channel_s64/flow.mk
include flow/age_top/flow.mk
include flow/age_top/targets.mk
include flow/age_top_s64/flow.mk
include flow/age_top_eco/flow.mk
include flow/flat.mk
include flow/views.mk
include flow/eco_targets.mk
include flow/s64_targets.mk
include model/murphi/model.mk
include tools/sim.mk
include tools/checks.mk

LEVELS := age_channel age_top
CI_DIR := build/ci

.PHONY: help ci bench mutants eco-bench s64-bench early early-s64 eq-placed signoff signoff-eco signoff-s64 record-pictures

help:
	@echo "make ci        checks of every landing (bench, flow to placement, equivalence, early sign-off)"
	@echo "make bench     sign-off bench of both levels"
	@echo "make eco-bench bench, coverage and mutants of release 1.1's partition"
	@echo "make s64-bench bench, coverage and mutants of both levels of release 1.2 (64 step slots)"
	@echo "make synth     synthesis of both levels"
	@echo "make age_channel_place age_top_place    layout to placement"
	@echo "make model     protocol models (outside CI)"
	@echo "make scan-check reset-check    scan shift through every chain, four-state reset check"
	@echo "make age_channel_eco_gds age_channel_eco_report    functional ECO of the routed partition (release 1.1)"
	@echo "make record-pictures  copy the layout pictures that the build has drawn into runs/, for a record"
	@echo "make views     hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views"
	@echo "make views-spef scan-enable    views' extraction against sign-off's, timing of a change of scan_en"
	@echo "make signoff   both levels from a clean checkout to GDS, through sign-off and the own checks"
	@echo "make eco-src   release 1.1 sources: release 1.0's RTL and bench with the patches in eco/ applied"
	@echo "make eco-synth synthesis of the release 1.1 partition"
	@echo "make eco-synth-top age_top_eco_place ... age_top_eco_gds age_top_eco_flat    release 1.1's top, laid out"
	@echo "               afresh around the changed partition, into build/pnr/age_top_eco"
	@echo "make eco-top-targets eco-scan-check eco-reset-check eco-flat-timing    release 1.1's own checks of the top"
	@echo "make signoff-eco  release 1.1 from a clean checkout: release 1.0, the ECO, the new top, sign-off and the own checks"
	@echo "make views-eco release 1.1's hand-off views in build/views_eco, after make signoff-eco"
	@echo "make drc-seeds-eco  sign-off's DRC of both 1.1 layouts on the windows of seeds 2 and 3"
	@echo "make s64-src   release 1.2 sources: release 1.1's with the derivative's patch derivative/s64.patch applied"
	@echo "make s64-synth s64-synth-top    synthesis of release 1.2's 64-slot partition and of its top"
	@echo "make s64-power workload power of the synthesized partition at 32 and 64 slots, before layout"
	@echo "make age_channel_s64_place age_channel_s64_gds    layout of the 64-slot partition, in build/s64/pnr"
	@echo "make age_channel_s64_check age_channel_s64_credit age_channel_s64_targets age_channel_s64_eq"
	@echo "               its floorplan, placed credit check, own targets and equivalence"
	@echo "make age_top_s64_place ... age_top_s64_gds age_top_s64_flat    release 1.2's top, into build/s64/pnr/age_top"
	@echo "make age_top_s64_ir age_top_s64_taps age_top_s64_channels age_top_s64_targets    its IR estimate and own checks"
	@echo "make s64-channel-targets s64-top-targets s64-scan-check s64-reset-check s64-flat-timing    release 1.2's own checks"
	@echo "make signoff-s64  release 1.2 from a clean checkout: both levels to GDS, sign-off, own checks, flat timing"
	@echo "make views-s64 release 1.2's hand-off views in build/views_s64, after make signoff-s64"
	@echo "make drc-seeds-s64  sign-off's DRC of both 1.2 layouts on the windows of seeds 2 and 3"

# Run the bench of each level where it stands, with coverage
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage --out $(CI_DIR)/bench-$$level || exit 1; \
	done

# Run the mutants of each level
mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out $(CI_DIR)/mutants-$$level || exit 1; \
	done

# Release 1.1's partition on the patched sources: bench, coverage and mutants
eco-bench: eco-src
	signoff run signoff/age_channel_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-age_channel_eco

# Release 1.2's levels on the derivative's sources: bench, coverage and mutants
s64-bench: s64-src
	signoff run signoff/age_channel_s64.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-age_channel_s64
	signoff run signoff/age_top_s64.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-age_top_s64

# Hold each level's constraints to its limits before routing
early: age_channel_place synth-top
	signoff run signoff/age_channel.toml --early $(CHANNEL_DIR)/3_place.def --out $(CI_DIR)/early-age_channel
	signoff run signoff/age_top.toml --early $(TOP_SYNTH_DIR)/age_top.v --out $(CI_DIR)/early-age_top

# The same for release 1.2's levels, on their synthesized netlists
early-s64: s64-synth s64-synth-top
	signoff run signoff/age_channel_s64.toml --early $(S64_CHANNEL_SYNTH_DIR)/age_channel.v --out $(CI_DIR)/early-age_channel_s64
	signoff run signoff/age_top_s64.toml --early $(S64_TOP_SYNTH_DIR)/age_top.v --out $(CI_DIR)/early-age_top_s64

# Prove the placed partition, scan stitched, equal to its RTL
eq-placed: age_channel_place
	$(MAKE) eq-channel EQ_NETLIST=$(CHANNEL_DIR)/3_place.v

ci: bench mutants eco-bench s64-bench age_channel_place age_channel_check eq-placed early early-s64

# Build every level to GDS from a clean checkout, sign each off and run the own checks; SIGNOFF_ARGS
# passes --record or --release to both sign-off runs, one of the two, since a release compares its
# figures with the record
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh

# Rebuild release 1.0, apply release 1.1's ECO to its routed partition, sign off both levels of 1.1
# and run the own checks on its layouts
signoff-eco:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_eco.sh

# Build both levels of release 1.2 from a clean checkout to GDS, sign each off and run the own checks
signoff-s64:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_s64.sh

# Copy the pictures that the build has drawn into runs/, where the records and the README show them
record-pictures:
	@pictures=$$(ls $(PICTURE_DIR)/*.png 2>/dev/null); \
	  [ -n "$$pictures" ] || { echo "record-pictures: no picture in $(PICTURE_DIR)"; exit 1; }; \
	  for picture in $$pictures; do cp -v $$picture runs/; done
