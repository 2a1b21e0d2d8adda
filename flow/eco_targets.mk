# Release 1.1: own checks of the changed partition and of the top around it

ECO_CHANNEL_DIR ?= build/pnr/age_channel_eco
ECO_VIEWS_DIR ?= $(ECO_CHANNEL_DIR)/abstract
ECO_CHECK_DIR ?= build/checks_eco

# Hand the settings to the check scripts, as each level's own layout rules do
$(foreach setting,$(filter age_channel.%,$(.VARIABLES)),\
  $(eval $(ECO_CHANNEL_DIR)/check_floorplan.log: export $(setting:age_channel.%=%) = $$($(setting))))

# The changed partition's database before fill, whose cells the floorplan check counts
$(ECO_CHANNEL_DIR)/unfilled.def: $(ECO_CHANNEL_DIR)/4_close.odb scripts/write_def.tcl
	DB_FILE=$< DEF_FILE=$@.partial $(PNR) -exit scripts/write_def.tcl > $(@:.def=.log) 2>&1
	mv $@.partial $@

# Floorplan and scan targets on the changed layout before fill, whose utilization is held to the routed
# target
$(ECO_CHANNEL_DIR)/check_floorplan.log: $(ECO_CHANNEL_DIR)/unfilled.def scripts/check_floorplan.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(ECO_CHANNEL_DIR)/check_floorplan.log: export DEF_FILE = $(ECO_CHANNEL_DIR)/unfilled.def
$(ECO_CHANNEL_DIR)/check_floorplan.log: export FLOW_DIR = $(CHANNEL_FLOW)
$(ECO_CHANNEL_DIR)/check_floorplan.log: export CHECK_ROUTED = 1

# The top's own targets on its layout: hold buffer area, SLVT share, plain channel widths, and the
# arrival at each clock tap
.PHONY: eco-channel-targets eco-top-gds eco-top-targets eco-scan-check eco-reset-check
eco-channel-targets: $(ECO_TARGETS) $(ECO_CHANNEL_DIR)/check_floorplan.log
eco-top-gds: age_top_eco_gds age_top_eco_flat age_top_eco_routed_picture
eco-top-targets: age_top_eco_targets age_top_eco_channels age_top_eco_taps

# Scan shift through every chain of the changed partition alone and inside the routed top
eco-scan-check:
	$(MAKE) scan-check CHECK_DIR=$(ECO_CHECK_DIR) SCAN_CHANNEL_NETLISTS=$(ECO_CHANNEL_DIR)/final.v \
	  SCAN_TOP_DEF=$(TOP_ECO_DIR)/final.def SCAN_TOP_BLOCK=$(ECO_CHANNEL_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(ECO_VIEWS_DIR)/age_channel.lef

# Four-state reset check on the patched RTL, its synthesized levels and the routed levels
eco-reset-check:
	$(MAKE) reset-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(call design_files,designs/age_top_eco.json)" \
	  RESET_SYNTH_NETLISTS="build/eco/synth/age_channel/age_channel.v $(ECO_TOP_SYNTH_DIR)/age_top.v" \
	  SCAN_TOP_DEF=$(TOP_ECO_DIR)/final.def SCAN_TOP_BLOCK=$(ECO_CHANNEL_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(ECO_VIEWS_DIR)/age_channel.lef

# Flat timing of both levels of release 1.1 with the partition port budgets, from the sign-off runs when
# they are newer than the routed layouts, else from the flow's own extraction
ECO_FLAT_TIMING_DIR ?= build/flat_eco
ifndef ECO_FLAT_TIMING_FROM
ECO_FLAT_TIMING_FROM := $(if $(and $(call flat_timing_fresh,build/signoff/age_top_eco,$(TOP_ECO_DIR)),\
  $(call flat_timing_fresh,build/signoff/age_channel_eco,$(ECO_CHANNEL_DIR))),signoff,flow)
endif
eco_flat_netlist = $(if $(filter signoff,$(ECO_FLAT_TIMING_FROM)),build/signoff/$(1)_eco/layout/final.v,build/pnr/$(1)_eco/final.v)
eco_flat_spef = $(if $(filter signoff,$(ECO_FLAT_TIMING_FROM)),build/signoff/$(1)_eco/parasitics/$(2).spef,build/pnr/$(1)_eco/final.spef)
ECO_FLAT_TIMING_JOBS ?= 4
.PHONY: eco-flat-timing
eco-flat-timing:
	@echo "flat: release 1.1, both levels from $(ECO_FLAT_TIMING_FROM)"
	$(MAKE) -j$(ECO_FLAT_TIMING_JOBS) flat-timing FLAT_TIMING_DIR=$(ECO_FLAT_TIMING_DIR) \
	  FLAT_TIMING_TOP_FROM=$(ECO_FLAT_TIMING_FROM) FLAT_TIMING_CHANNEL_FROM=$(ECO_FLAT_TIMING_FROM) \
	  FLAT_TIMING_TOP_NETLIST=$(call eco_flat_netlist,age_top) FLAT_TIMING_CHANNEL_NETLIST=$(call eco_flat_netlist,age_channel) \
	  FLAT_TIMING_TOP_SPEF_SS=$(call eco_flat_spef,age_top,SS) FLAT_TIMING_TOP_SPEF_FF=$(call eco_flat_spef,age_top,FF) \
	  FLAT_TIMING_CHANNEL_SPEF_SS=$(call eco_flat_spef,age_channel,SS) \
	  FLAT_TIMING_CHANNEL_SPEF_FF=$(call eco_flat_spef,age_channel,FF)

# The changed partition's LEF and functional timing views at sign-off's extraction, which the top's
# sign-off reads
ECO_VIEWS = $(ECO_VIEWS_DIR)/age_channel.lef $(foreach corner,slow typical fast,$(ECO_VIEWS_DIR)/age_channel_$(corner).lib)
.PHONY: age_channel_eco_views
age_channel_eco_views:
	$(MAKE) VIEWS_CHANNEL_DIR=$(ECO_CHANNEL_DIR) VIEWS_DIR=build/views_eco VIEWS_WORK=build/views_eco_work $(ECO_VIEWS)

# The changed partition's frozen table: every released cell that the ECO removed and every flop that it
# added to the tree, which sign-off allows and nothing else
.PHONY: eco-frozen
eco-frozen: $(ECO_CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.def scripts/frozen_except.py
	python3 scripts/frozen_except.py --start $(CHANNEL_DIR)/final.def --final $(ECO_CHANNEL_DIR)/final.def \
	  --start-config $(CHANNEL_DIR)/final.def --out signoff/age_channel_eco_frozen.toml

# Hand-off views of release 1.1: the changed partition and the top laid out around it, with both
# levels' extractions compared with sign-off's and the timing of a change of scan_en
.PHONY: views-eco
views-eco:
	$(MAKE) views views-spef scan-enable VIEWS_CHANNEL_DIR=$(ECO_CHANNEL_DIR) VIEWS_TOP_DIR=$(TOP_ECO_DIR) \
	  VIEWS_FLAT_GDS=$(FLAT_ECO_DIR)/age_flat.gds VIEWS_DIR=build/views_eco VIEWS_WORK=build/views_eco_work \
	  VIEWS_SIGNOFF_age_channel=build/signoff/age_channel_eco VIEWS_SIGNOFF_age_top=build/signoff/age_top_eco

# Sign-off's DRC of release 1.1's layouts on windows drawn with other seeds, with the windows that each
# run checked. Each level and seed is a run of its own, so that make -j runs them side by side. Once
# all have run, the cells that the windows of the sign-off run (seed 1, after make signoff-eco) and of
# these seeds cover together go to build/drc_seeds/LEVEL.union.
DRC_SEEDS ?= 2 3
DRC_SEED_THREADS ?= 2
DRC_SEED_LEVELS = age_channel_eco age_top_eco
DRC_SEED_RUNS = $(foreach level,$(DRC_SEED_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))
.PHONY: drc-seeds-eco $(DRC_SEED_RUNS)
drc-seeds-eco: $(DRC_SEED_RUNS)
	set -o pipefail; for level in $(DRC_SEED_LEVELS); do \
	  $${PYTHON_EXE:-python3} scripts/drc_windows.py build/signoff/$$level \
	    $(foreach seed,$(DRC_SEEDS),build/drc_seeds/$$level-$(seed)) > build/drc_seeds/$$level.union || { cat build/drc_seeds/$$level.union; exit 1; }; \
	  tail -1 build/drc_seeds/$$level.union; \
	done
$(DRC_SEED_RUNS): drc-seed-%:
	set -o pipefail; signoff run signoff/$(patsubst %-$(lastword $(subst -, ,$*)),%,$*).toml --only drc \
	  --seed $(lastword $(subst -, ,$*)) -j $(DRC_SEED_THREADS) --out build/drc_seeds/$* | tail -3
	set -o pipefail; $${PYTHON_EXE:-python3} scripts/drc_windows.py build/drc_seeds/$* | tee build/drc_seeds/$*.windows
