# Release 1.2: own checks of the 64-slot partition and of the top around it

S64_CHECK_DIR ?= build/s64/checks
S64_FLAT_TIMING_DIR ?= build/s64/flat
S64_VIEWS_DIR ?= build/views_s64
S64_VIEWS_WORK ?= build/views_s64_work
S64_SCAN_TOP_DEF ?= $(S64_TOP_DIR)/final.def

# Floorplan and scan targets of the routed partition before fill, whose utilization is held to the
# routed target
$(S64_PNR_DIR)/check_floorplan_routed.log: $(S64_PNR_DIR)/6_eco.odb scripts/check_floorplan.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(S64_PNR_DIR)/check_floorplan_routed.log: export DEF_FILE = $(S64_PNR_DIR)/6_eco.def
$(S64_PNR_DIR)/check_floorplan_routed.log: export CHECK_ROUTED = 1

.PHONY: s64-channel-targets s64-top-targets s64-scan-check s64-reset-check s64-flat-timing

# Partition: floorplan and scan targets placed and routed, insertion delay, skew, hold buffers, SLVT
# share and utilization
s64-channel-targets: age_channel_s64_check age_channel_s64_targets $(S64_PNR_DIR)/check_floorplan_routed.log

# Top: hold buffers, SLVT share, tap arrival and spread, plain channel widths
s64-top-targets: age_top_s64_targets age_top_s64_taps age_top_s64_channels

# Scan shift through every chain of the placed and routed partition alone and inside the routed top
s64-scan-check:
	$(MAKE) scan-check CHECK_DIR=$(S64_CHECK_DIR) CHECK_MEMORIES='$(S64_SRC)/rtl/macros/*.sv' \
	  SCAN_CHANNEL_NETLISTS="$(S64_PNR_DIR)/3_place.v $(S64_PNR_DIR)/final.v" SCAN_TOP_DEF=$(S64_SCAN_TOP_DEF) \
	  SCAN_TOP_BLOCK=$(S64_PNR_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(S64_TOP_ABSTRACT)/age_channel.lef

# Four-state reset check on the derivative's sources, its synthesized levels and the routed top
s64-reset-check:
	$(MAKE) reset-check CHECK_DIR=$(S64_CHECK_DIR) CHECK_MEMORIES='$(S64_SRC)/rtl/macros/*.sv' \
	  CHECK_RTL="$(S64_TOP_RTL)" RESET_SYNTH_NETLISTS="$(S64_CHANNEL_SYNTH_DIR)/age_channel.v $(S64_TOP_SYNTH_DIR)/age_top.v" \
	  SCAN_TOP_DEF=$(S64_SCAN_TOP_DEF) SCAN_TOP_BLOCK=$(S64_PNR_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(S64_TOP_ABSTRACT)/age_channel.lef

# Flat timing of both 64-slot levels with the partition port budgets, from the sign-off runs when they
# are newer than the routed layouts, else from the flow's own extraction
ifndef S64_FLAT_TIMING_FROM
S64_FLAT_TIMING_FROM := $(if $(and $(call flat_timing_fresh,build/signoff/age_top_s64,$(S64_TOP_DIR)),\
  $(call flat_timing_fresh,build/signoff/age_channel_s64,$(S64_PNR_DIR))),signoff,flow)
endif
s64_flat_netlist = $(if $(filter signoff,$(S64_FLAT_TIMING_FROM)),build/signoff/$(1)_s64/layout/final.v,build/s64/pnr/$(1)/final.v)
s64_flat_spef = $(if $(filter signoff,$(S64_FLAT_TIMING_FROM)),build/signoff/$(1)_s64/parasitics/$(2).spef,build/s64/pnr/$(1)/final.spef)
S64_FLAT_TIMING_JOBS ?= 4
s64-flat-timing:
	@echo "flat: release 1.2, both levels from $(S64_FLAT_TIMING_FROM)"
	$(MAKE) -j$(S64_FLAT_TIMING_JOBS) flat-timing FLAT_TIMING_DIR=$(S64_FLAT_TIMING_DIR) \
	  FLAT_TIMING_TOP_FROM=$(S64_FLAT_TIMING_FROM) FLAT_TIMING_CHANNEL_FROM=$(S64_FLAT_TIMING_FROM) \
	  FLAT_TIMING_TOP_NETLIST=$(call s64_flat_netlist,age_top) FLAT_TIMING_CHANNEL_NETLIST=$(call s64_flat_netlist,age_channel) \
	  FLAT_TIMING_TOP_SPEF_SS=$(call s64_flat_spef,age_top,SS) FLAT_TIMING_TOP_SPEF_FF=$(call s64_flat_spef,age_top,FF) \
	  FLAT_TIMING_CHANNEL_SPEF_SS=$(call s64_flat_spef,age_channel,SS) \
	  FLAT_TIMING_CHANNEL_SPEF_FF=$(call s64_flat_spef,age_channel,FF)

# Hand-off views of release 1.2, with both levels' extractions compared with sign-off's and the timing
# of a change of scan_en. The partition's views go to a folder of their own, because its abstract
# folder holds the views that the top was built and signed off with.
.PHONY: views-s64
S64_VIEWS_GOALS ?= views views-spef scan-enable
S64_VIEWS_SIGNOFF_DIR ?= build/signoff
# On the routed top, the worst setup path from cq_ready at FF runs through the arc from CON to SN of a
# full adder in u_completion's buffer count. The view writer leaves that arc out, so both fast
# views read the port's setup 3.33 ps better than the layout: with every full adder's arc from CON to
# SN disabled, the routed top gives the view's -4.08 ps. At SS and TT the same port differs by
# 1.89 and 1.82 ps, within the tolerance.
S64_VIEWS_KNOWN = VIEWS_PORT_KNOWN_age_top_func_fast=cq_ready:setup \
  VIEWS_PORT_KNOWN_age_top_shift_fast=cq_ready:setup
views-s64:
	$(MAKE) $(S64_VIEWS_GOALS) $(S64_VIEWS_KNOWN) VIEWS_CHANNEL_DIR=$(S64_PNR_DIR) VIEWS_TOP_DIR=$(S64_TOP_DIR) \
	  VIEWS_CHANNEL_ABSTRACT=$(S64_VIEWS_WORK)/age_channel VIEWS_FLAT_GDS=$(S64_FLAT_DIR)/age_flat.gds \
	  VIEWS_DIR=$(S64_VIEWS_DIR) VIEWS_WORK=$(S64_VIEWS_WORK) \
	  VIEWS_SIGNOFF_age_channel=$(S64_VIEWS_SIGNOFF_DIR)/age_channel_s64 VIEWS_SIGNOFF_age_top=$(S64_VIEWS_SIGNOFF_DIR)/age_top_s64

# Sign-off's DRC of release 1.2's layouts on windows drawn with other seeds, as for release 1.1. The
# union takes the sign-off run's own windows (seed 1) from S64_DRC_SIGNOFF_DIR.
S64_DRC_SEED_LEVELS ?= age_channel_s64 age_top_s64
S64_DRC_SIGNOFF_DIR ?= build/signoff
S64_DRC_SEED_RUNS = $(foreach level,$(S64_DRC_SEED_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))
.PHONY: drc-seeds-s64 $(S64_DRC_SEED_RUNS)
drc-seeds-s64: $(S64_DRC_SEED_RUNS)
	set -o pipefail; for level in $(S64_DRC_SEED_LEVELS); do \
	  $${PYTHON_EXE:-python3} scripts/drc_windows.py $(S64_DRC_SIGNOFF_DIR)/$$level \
	    $(foreach seed,$(DRC_SEEDS),build/drc_seeds/$$level-$(seed)) > build/drc_seeds/$$level.union || { cat build/drc_seeds/$$level.union; exit 1; }; \
	  tail -1 build/drc_seeds/$$level.union; \
	done
$(S64_DRC_SEED_RUNS): drc-seed-%:
	set -o pipefail; signoff run signoff/$(patsubst %-$(lastword $(subst -, ,$*)),%,$*).toml --only drc \
	  --seed $(lastword $(subst -, ,$*)) -j $(DRC_SEED_THREADS) --out build/drc_seeds/$* | tail -3
	set -o pipefail; $${PYTHON_EXE:-python3} scripts/drc_windows.py build/drc_seeds/$* | tee build/drc_seeds/$*.windows
