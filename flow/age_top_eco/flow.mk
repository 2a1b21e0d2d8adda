# Top layout of release 1.1 around the changed partition, on the stage scripts of release 1.0

include flow/age_top_eco/config.mk

TOP_ECO_DIR = build/pnr/age_top_eco
TOP_ECO_NETLIST ?= build/eco/synth/age_top/age_top.v
TOP_ECO_SDC = constraints/age_top.sdc
TOP_ECO_FLOW = flow/age_top
TOP_ECO_ABSTRACT = $(age_top_eco.ABSTRACT_DIR)
TOP_ECO_COMMON = flow/config.mk $(TOP_ECO_FLOW)/config.mk flow/age_top_eco/config.mk flow/age_top_eco/flow.mk
TOP_ECO_CHANNEL_GDS = build/pnr/age_channel_eco/final.gds
FLAT_ECO_DIR = build/pnr/flat_eco

# Take a setting from release 1.1 where it gives one, else from release 1.0
top_eco_setting = $(if $(filter undefined,$(origin age_top_eco.$(1))),$(age_top.$(1)),$(age_top_eco.$(1)))

# Hand the settings to the stage scripts under their plain names, release 1.1's last
$(TOP_ECO_DIR)/%: export DESIGN_NAME = age_top
$(TOP_ECO_DIR)/%: export NETLIST = $(TOP_ECO_NETLIST)
$(TOP_ECO_DIR)/%: export SDC_FILE = $(TOP_ECO_SDC)
$(TOP_ECO_DIR)/%: export RESULTS_DIR = $(TOP_ECO_DIR)
$(TOP_ECO_DIR)/%: export FLOW_DIR = $(TOP_ECO_FLOW)
$(TOP_ECO_DIR)/%: export SCAN_DIR = flow/scan
$(TOP_ECO_DIR)/%: export CHANNEL_LEF = $(TOP_ECO_ABSTRACT)/age_channel.lef
$(TOP_ECO_DIR)/%: export CHANNEL_LIB = $(TOP_ECO_ABSTRACT)/age_channel_slow.lib
$(TOP_ECO_DIR)/%: export CHANNEL_FAST_LIB = $(TOP_ECO_ABSTRACT)/age_channel_fast.lib
$(TOP_ECO_DIR)/%: export CHANNEL_TYPICAL_LIB = $(TOP_ECO_ABSTRACT)/age_channel_typical.lib
$(foreach setting,$(filter age_top.%,$(.VARIABLES)),\
  $(eval $(TOP_ECO_DIR)/%: export $(setting:age_top.%=%) = $$($(setting))))
$(foreach setting,$(filter age_top_eco.%,$(.VARIABLES)),\
  $(eval $(TOP_ECO_DIR)/%: export $(setting:age_top_eco.%=%) = $$($(setting))))

# Run one stage; the log keeps what the router printed
define run_top_eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(TOP_ECO_DIR)/reports
	set -o pipefail; $(PNR) -exit $(TOP_ECO_FLOW)/$(1).tcl 2>&1 | tee $(TOP_ECO_DIR)/$(1).log
endef

# Views of the changed partition, made by the hand-off view rules in a make of their own, which
# points them at the partition's folder
TOP_ECO_VIEWS = $(TOP_ECO_ABSTRACT)/age_channel.lef \
  $(foreach corner,slow typical fast,$(TOP_ECO_ABSTRACT)/age_channel_$(corner).lib)
ifndef VIEWS_CHANNEL_DIR
$(TOP_ECO_VIEWS) &: build/pnr/age_channel_eco/final.odb build/pnr/age_channel_eco/final.def
	$(MAKE) age_channel_eco_views
endif

# Floorplan: outline, partitions, memories, notch, taps, pins
$(TOP_ECO_DIR)/1_floorplan.odb: $(TOP_ECO_NETLIST) $(TOP_ECO_VIEWS) $(TOP_ECO_FLOW)/floorplan.tcl flow/scan/swap.tcl \
    $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,floorplan)

# Power grid and bump list
$(TOP_ECO_DIR)/2_pdn.odb: $(TOP_ECO_DIR)/1_floorplan.odb $(TOP_ECO_FLOW)/pdn.tcl $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,pdn)

# Scan flops, placement, scan chains, placed timing and a first global route
$(TOP_ECO_DIR)/3_place.odb: $(TOP_ECO_DIR)/2_pdn.odb $(TOP_ECO_SDC) $(TOP_ECO_FLOW)/place.tcl $(TOP_ECO_FLOW)/corner.tcl \
    $(TOP_ECO_FLOW)/scan.tcl flow/scan/swap.tcl $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,place)

# Static IR estimate of the placed grid from the stage's bump list
$(TOP_ECO_DIR)/reports/3_place_ir.rpt: export BUMPS_FILE = $(TOP_ECO_DIR)/bumps.toml
$(TOP_ECO_DIR)/reports/3_place_ir.rpt: $(TOP_ECO_DIR)/3_place.odb $(TOP_ECO_FLOW)/ir.tcl
	$(call run_top_eco_stage,ir)

# Clock H-tree, the tree below the top tap, routing, timing ECO and finish
$(TOP_ECO_DIR)/4_1_htree.odb: $(TOP_ECO_DIR)/3_place.odb $(TOP_ECO_SDC) $(TOP_ECO_FLOW)/htree.tcl $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,htree)
$(TOP_ECO_DIR)/4_cts.odb: $(TOP_ECO_DIR)/4_1_htree.odb $(TOP_ECO_SDC) $(TOP_ECO_FLOW)/cts.tcl flow/memory_clock.tcl \
    $(TOP_ECO_FLOW)/corner.tcl $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,cts)
$(TOP_ECO_DIR)/5_route.odb: $(TOP_ECO_DIR)/4_cts.odb $(TOP_ECO_SDC) $(TOP_ECO_FLOW)/route.tcl $(TOP_ECO_FLOW)/corner.tcl \
    $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,route)
$(TOP_ECO_DIR)/6_eco.odb: $(TOP_ECO_DIR)/5_route.odb $(TOP_ECO_SDC) $(TOP_ECO_FLOW)/eco.tcl $(TOP_ECO_FLOW)/corner.tcl \
    $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,eco)
$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/6_eco.odb $(TOP_ECO_FLOW)/finish.tcl $(TOP_ECO_COMMON)
	$(call run_top_eco_stage,finish)
$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v $(TOP_ECO_DIR)/final.spef: $(TOP_ECO_DIR)/final.odb
	test -f $@

# Merge the kit's cells and the changed partition's layout into the final DEF; the layer file's LEF
# paths count from the DEF's folder
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.def $(TOP_ECO_CHANNEL_GDS) scripts/merge_flat_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_ECO_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(TOP_ECO_ABSTRACT)/age_channel.lef \
	  --reference-dir $(TOP_ECO_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --def $(TOP_ECO_DIR)/final.def \
	  --tech $(TOP_ECO_DIR)/klayout.lyt --cells $(call top_eco_setting,GDS_FILES) \
	  --block age_channel=$(TOP_ECO_CHANNEL_GDS) --allow-empty '$(call top_eco_setting,GDS_ALLOW_EMPTY)' \
	  --out $(@:.gds=.partial.gds) 2>&1 | tee $(TOP_ECO_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Flat layout: the partitions' instances dissolved into the top
$(FLAT_ECO_DIR)/age_flat.gds: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_CHANNEL_GDS) scripts/merge_flat_gds.py
	mkdir -p $(FLAT_ECO_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --gds $(TOP_ECO_DIR)/final.gds \
	  --block age_channel=$(TOP_ECO_CHANNEL_GDS) --flatten --allow-empty '$(call top_eco_setting,GDS_ALLOW_EMPTY)' \
	  --out $(@:.gds=.partial.gds) 2>&1 | tee $(FLAT_ECO_DIR)/merge.log
	mv $(@:.gds=.partial.gds) $@

.PHONY: age_top_eco_views age_top_eco_floorplan age_top_eco_pdn age_top_eco_place age_top_eco_ir age_top_eco_htree \
  age_top_eco_cts age_top_eco_route age_top_eco_eco age_top_eco_finish age_top_eco_gds age_top_eco_flat
age_top_eco_views: $(TOP_ECO_VIEWS)
age_top_eco_floorplan: $(TOP_ECO_DIR)/1_floorplan.odb
age_top_eco_pdn: $(TOP_ECO_DIR)/2_pdn.odb
age_top_eco_place: $(TOP_ECO_DIR)/3_place.odb
age_top_eco_ir: $(TOP_ECO_DIR)/reports/3_place_ir.rpt
age_top_eco_htree: $(TOP_ECO_DIR)/4_1_htree.odb
age_top_eco_cts: $(TOP_ECO_DIR)/4_cts.odb
age_top_eco_route: $(TOP_ECO_DIR)/5_route.odb
age_top_eco_eco: $(TOP_ECO_DIR)/6_eco.odb
age_top_eco_finish: $(TOP_ECO_DIR)/final.odb
age_top_eco_gds: $(TOP_ECO_DIR)/final.gds
age_top_eco_flat: $(FLAT_ECO_DIR)/age_flat.gds

# Arrival at each clock tap on the extracted routed top, one corner a session
$(TOP_ECO_DIR)/reports/htree_%.rpt: $(TOP_ECO_DIR)/final.def scripts/htree_report.tcl
	mkdir -p $(TOP_ECO_DIR)/reports
	set -o pipefail; CORNER=$* \
	  LIBS="$(if $(filter slow,$*),$(LIB_FILES) $(TOP_ECO_ABSTRACT)/age_channel_slow.lib,$(age_top.FAST_LIBS) $(TOP_ECO_ABSTRACT)/age_channel_fast.lib)" \
	  DEF_FILE=$< SDC_FILE=$(TOP_ECO_SDC) CHANNEL_LEF=$(TOP_ECO_ABSTRACT)/age_channel.lef REPORT_DIR=$(TOP_ECO_DIR)/reports \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -exit -no_splash scripts/htree_report.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Plain channel widths between the partitions and the top's memories
$(TOP_ECO_DIR)/check_channels.log: $(TOP_ECO_DIR)/final.def scripts/check_channels.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_channels.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Hold buffer area and SLVT share of the top's own cells
$(TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): $(TOP_ECO_DIR)/check_%.log: $(TOP_ECO_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(TOP_ECO_DIR)/check_%.log: export DEF_FILE = $(TOP_ECO_DIR)/final.def
$(TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(TOP_ECO_ABSTRACT)/age_channel.lef
$(TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log): export HOLD_BUFFER_NAMES = hold*

# Picture of the placed and of the routed top
$(PICTURE_DIR)/age_top_eco_placed.png: $(TOP_ECO_DIR)/3_place.odb $(TOP_ECO_FLOW)/image.tcl
	mkdir -p $(@D)
	set -o pipefail; DEF_FILE=$(TOP_ECO_DIR)/3_place.def IMAGE_FILE=$@ CHANNEL_LEF=$(TOP_ECO_ABSTRACT)/age_channel.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(TOP_ECO_FLOW)/image.tcl 2>&1 | tee $(TOP_ECO_DIR)/image.log
$(PICTURE_DIR)/age_top_eco_routed.png: $(TOP_ECO_DIR)/final.def $(TOP_ECO_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ CHANNEL_LEF=$(TOP_ECO_ABSTRACT)/age_channel.lef \
	  openroad -exit -no_splash $(TOP_ECO_FLOW)/picture.tcl 2>&1 | tee $(TOP_ECO_DIR)/picture.log
	convert $@ -resize 700x -colors 32 $(PICTURE_OPTIONS) $@

.PHONY: age_top_eco_taps age_top_eco_channels age_top_eco_targets age_top_eco_picture age_top_eco_routed_picture
age_top_eco_taps: $(TOP_ECO_DIR)/reports/htree_slow.rpt $(TOP_ECO_DIR)/reports/htree_fast.rpt
age_top_eco_channels: $(TOP_ECO_DIR)/check_channels.log
age_top_eco_targets: $(TOP_TARGETS:%=$(TOP_ECO_DIR)/check_%.log)
age_top_eco_picture: $(PICTURE_DIR)/age_top_eco_placed.png
age_top_eco_routed_picture: $(PICTURE_DIR)/age_top_eco_routed.png
