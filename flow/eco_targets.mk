# Release 1.1: own checks of the changed partition and of the top around it

ECO_CHANNEL_DIR ?= build/pnr/age_channel_eco
ECO_VIEWS_DIR ?= $(ECO_CHANNEL_DIR)/abstract
TOP_ECO_DIR ?= build/pnr/age_top_eco
FLAT_ECO_DIR ?= build/pnr/flat_eco
ECO_CHECK_DIR ?= build/checks_eco

# Hand the settings to the check scripts, as each level's own layout rules do
$(foreach setting,$(filter age_channel.%,$(.VARIABLES)),\
  $(eval $(ECO_CHANNEL_DIR)/check_floorplan.log: export $(setting:age_channel.%=%) = $$($(setting))))
$(foreach setting,$(filter age_top.%,$(.VARIABLES)),\
  $(eval $(TOP_ECO_DIR)/%: export $(setting:age_top.%=%) = $$($(setting))))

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

# The top's layout of release 1.1 is release 1.0's, with the changed partition merged into its GDS
$(TOP_ECO_DIR)/final.def: $(TOP_DIR)/final.def
	mkdir -p $(TOP_ECO_DIR)
	cp $< $@

$(TOP_ECO_DIR)/final.gds: $(TOP_DIR)/final.def $(ECO_CHANNEL_DIR)/final.gds $(ECO_VIEWS_DIR)/age_channel.lef scripts/merge_flat_gds.py
	mkdir -p $(TOP_ECO_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_ECO_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(ECO_VIEWS_DIR)/age_channel.lef \
	  --reference-dir $(TOP_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --def $(TOP_DIR)/final.def \
	  --tech $(TOP_ECO_DIR)/klayout.lyt --cells $(age_top.GDS_FILES) --block age_channel=$(ECO_CHANNEL_DIR)/final.gds \
	  --allow-empty '$(age_top.GDS_ALLOW_EMPTY)' --out $(@:.gds=.partial.gds) 2>&1 | tee $(TOP_ECO_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Flat layout of release 1.1
$(FLAT_ECO_DIR)/age_flat.gds: $(TOP_ECO_DIR)/final.gds $(ECO_CHANNEL_DIR)/final.gds scripts/merge_flat_gds.py
	mkdir -p $(FLAT_ECO_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --gds $(TOP_ECO_DIR)/final.gds \
	  --block age_channel=$(ECO_CHANNEL_DIR)/final.gds --flatten --allow-empty '$(age_top.GDS_ALLOW_EMPTY)' \
	  --out $(@:.gds=.partial.gds) 2>&1 | tee $(FLAT_ECO_DIR)/merge.log
	mv $(@:.gds=.partial.gds) $@

# Arrival at each clock tap with the changed partition's views
$(TOP_ECO_DIR)/reports/htree_%.rpt: $(TOP_DIR)/final.def $(ECO_VIEWS_DIR)/age_channel_slow.lib \
    $(ECO_VIEWS_DIR)/age_channel_fast.lib scripts/htree_report.tcl
	mkdir -p $(TOP_ECO_DIR)/reports
	set -o pipefail; CORNER=$* LIBS="$(if $(filter slow,$*),$(LIB_FILES) $(ECO_VIEWS_DIR)/age_channel_slow.lib,$(age_top.FAST_LIBS) $(ECO_VIEWS_DIR)/age_channel_fast.lib)" \
	  DEF_FILE=$< SDC_FILE=$(TOP_SDC) CHANNEL_LEF=$(ECO_VIEWS_DIR)/age_channel.lef REPORT_DIR=$(TOP_ECO_DIR)/reports \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -exit -no_splash scripts/htree_report.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# The top's own targets, on its unchanged layout: hold buffer area, SLVT share, plain channel widths
ECO_TOP_TARGETS = hold_buffers slvt channels
$(ECO_TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): $(TOP_ECO_DIR)/check_%.log: $(TOP_DIR)/final.def scripts/check_%.tcl
	mkdir -p $(TOP_ECO_DIR)
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(ECO_TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): export DEF_FILE = $(TOP_DIR)/final.def
$(TOP_ECO_DIR)/check_hold_buffers.log $(TOP_ECO_DIR)/check_slvt.log: export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(ECO_VIEWS_DIR)/age_channel.lef
$(ECO_TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): export CHANNEL_LEF = $(ECO_VIEWS_DIR)/age_channel.lef
$(ECO_TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): export HOLD_BUFFER_NAMES = hold*

# The top of release 1.1 is release 1.0's layout, whose database has the checksum of release 1.0's
# (runs/views.rst): sign-off's frozen check cannot compare a layout with itself, so this stands in
RELEASE_1_0_TOP_ODB_SHA256 = 59b9497975af2ae06d8f855c6c7b40073c77020f2347231b981fa38291c2f9e7
$(TOP_ECO_DIR)/check_unchanged.log: $(TOP_ECO_DIR)/final.def $(TOP_DIR)/final.def $(TOP_DIR)/final.odb scripts/check_unchanged.sh
	set -o pipefail; scripts/check_unchanged.sh $(TOP_ECO_DIR)/final.def $(TOP_DIR)/final.def $(TOP_DIR)/final.odb \
	  $(RELEASE_1_0_TOP_ODB_SHA256) | tee $@.partial
	mv $@.partial $@

.PHONY: eco-channel-targets eco-top-gds eco-top-targets eco-scan-check eco-reset-check
eco-channel-targets: $(ECO_TARGETS) $(ECO_CHANNEL_DIR)/check_floorplan.log
eco-top-gds: $(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.gds $(FLAT_ECO_DIR)/age_flat.gds
eco-top-targets: $(ECO_TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log) $(TOP_ECO_DIR)/reports/htree_slow.rpt \
    $(TOP_ECO_DIR)/reports/htree_fast.rpt $(TOP_ECO_DIR)/check_unchanged.log

# Scan shift through every chain of the changed partition alone and inside the routed top
eco-scan-check:
	$(MAKE) scan-check CHECK_DIR=$(ECO_CHECK_DIR) SCAN_CHANNEL_NETLISTS=$(ECO_CHANNEL_DIR)/final.v \
	  SCAN_TOP_DEF=$(TOP_DIR)/final.def SCAN_TOP_BLOCK=$(ECO_CHANNEL_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(ECO_VIEWS_DIR)/age_channel.lef

# Four-state reset check on the patched RTL, its synthesized partition and the routed levels
eco-reset-check:
	$(MAKE) reset-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(call design_files,designs/age_top_eco.json)" \
	  RESET_SYNTH_NETLISTS="build/eco/synth/age_channel/age_channel.v build/synth/age_top/age_top.v" \
	  SCAN_TOP_DEF=$(TOP_DIR)/final.def SCAN_TOP_BLOCK=$(ECO_CHANNEL_DIR)/final.v SCAN_TOP_BLOCK_LEF=$(ECO_VIEWS_DIR)/age_channel.lef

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

# Hand-off views of release 1.1: the changed partition, and the top of release 1.0 with it, whose GDS
# and flat GDS take the changed partition; with both levels' extractions compared with sign-off's and
# the timing of a change of scan_en
.PHONY: views-eco
views-eco:
	$(MAKE) views views-spef scan-enable VIEWS_CHANNEL_DIR=$(ECO_CHANNEL_DIR) VIEWS_TOP_GDS=$(TOP_ECO_DIR)/final.gds \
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
