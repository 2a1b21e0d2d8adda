# Channel partition layout

include flow/config.mk

CHANNEL_DIR = build/pnr/age_channel
CHANNEL_NETLIST ?= build/synth/age_channel/age_channel.v
CHANNEL_SDC = constraints/age_channel.sdc
CHANNEL_FLOW = flow/age_channel
CHANNEL_COMMON = flow/config.mk $(CHANNEL_FLOW)/flow.mk $(CHANNEL_FLOW)/load.tcl

# Hand the level's settings to the stage scripts under their plain names
$(CHANNEL_DIR)/%: export DESIGN_NAME = age_channel
$(CHANNEL_DIR)/%: export NETLIST = $(CHANNEL_NETLIST)
$(CHANNEL_DIR)/%: export SDC_FILE = $(CHANNEL_SDC)
$(CHANNEL_DIR)/%: export RESULTS_DIR = $(CHANNEL_DIR)
$(CHANNEL_DIR)/%: export FLOW_DIR = $(CHANNEL_FLOW)
$(CHANNEL_DIR)/%: export SCAN_DIR = flow/scan
$(foreach setting,$(filter age_channel.%,$(.VARIABLES)),\
  $(eval $(CHANNEL_DIR)/%: export $(setting:age_channel.%=%) = $$($(setting))))

# Run one stage; the log keeps what the router printed
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(CHANNEL_DIR)
	set -o pipefail; $(PNR) -exit $(CHANNEL_FLOW)/$(1).tcl 2>&1 | tee $(CHANNEL_DIR)/$(1).log
endef

# Floorplan: outline, macros, taps, pins, scan flops
$(CHANNEL_DIR)/1_floorplan.odb: $(CHANNEL_NETLIST) $(CHANNEL_SDC) $(CHANNEL_FLOW)/floorplan.tcl \
    flow/scan/swap.tcl $(CHANNEL_COMMON)
	$(call run_stage,floorplan)

# Power grid
$(CHANNEL_DIR)/2_pdn.odb: $(CHANNEL_DIR)/1_floorplan.odb $(CHANNEL_FLOW)/pdn.tcl $(CHANNEL_COMMON)
	$(call run_stage,pdn)

# Placement, scan chains and placed timing
$(CHANNEL_DIR)/3_place.odb: $(CHANNEL_DIR)/2_pdn.odb $(CHANNEL_SDC) $(CHANNEL_FLOW)/place.tcl \
    flow/scan/stitch.tcl $(CHANNEL_COMMON)
	$(call run_stage,place)

# Floorplan and scan targets of the placed design
$(CHANNEL_DIR)/check_floorplan.log: $(CHANNEL_DIR)/3_place.odb scripts/check_floorplan.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Picture of the placed partition
$(PICTURE_DIR)/age_channel_placed.png: $(CHANNEL_DIR)/3_place.odb $(CHANNEL_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(CHANNEL_FLOW)/picture.tcl
	convert $@ -resize 480x -colors 16 $(PICTURE_OPTIONS) $@

$(CHANNEL_DIR)/check_floorplan.log $(PICTURE_DIR)/age_channel_placed.png: export DEF_FILE = $(CHANNEL_DIR)/3_place.def
$(CHANNEL_DIR)/check_floorplan.log $(PICTURE_DIR)/age_channel_placed.png: export IMAGE_FILE = $(PICTURE_DIR)/age_channel_placed.png
$(CHANNEL_DIR)/check_floorplan.log: export FLOW_DIR = $(CHANNEL_FLOW)

.PHONY: age_channel_floorplan age_channel_pdn age_channel_place age_channel_check age_channel_picture
age_channel_floorplan: $(CHANNEL_DIR)/1_floorplan.odb
age_channel_pdn: $(CHANNEL_DIR)/2_pdn.odb
age_channel_place: $(CHANNEL_DIR)/3_place.odb
age_channel_check: $(CHANNEL_DIR)/check_floorplan.log
age_channel_picture: $(PICTURE_DIR)/age_channel_placed.png

# Clock tree, memory clocks, repair at both corners
$(CHANNEL_DIR)/4_cts.odb: $(CHANNEL_DIR)/3_place.odb $(CHANNEL_SDC) $(CHANNEL_FLOW)/cts.tcl flow/memory_clock.tcl $(CHANNEL_COMMON)
	$(call run_stage,cts)

.PHONY: age_channel_cts
age_channel_cts: $(CHANNEL_DIR)/4_cts.odb

# Global route, repair, detailed route
$(CHANNEL_DIR)/5_route.odb: $(CHANNEL_DIR)/4_cts.odb $(CHANNEL_SDC) $(CHANNEL_FLOW)/route.tcl $(CHANNEL_COMMON)
	$(call run_stage,route)

.PHONY: age_channel_route
age_channel_route: $(CHANNEL_DIR)/5_route.odb

# Timing ECO on the routed database
$(CHANNEL_DIR)/6_eco.odb: $(CHANNEL_DIR)/5_route.odb $(CHANNEL_SDC) $(CHANNEL_FLOW)/eco.tcl $(CHANNEL_COMMON)
	$(call run_stage,eco)

.PHONY: age_channel_eco
age_channel_eco: $(CHANNEL_DIR)/6_eco.odb

# Fill, final database, DEF and netlist
$(CHANNEL_DIR)/final.odb: $(CHANNEL_DIR)/6_eco.odb $(CHANNEL_FLOW)/finish.tcl $(CHANNEL_COMMON)
	$(call run_stage,finish)
$(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.v: $(CHANNEL_DIR)/final.odb
	test -f $@

# Merge the kit's cell layouts into the final DEF; the layer file's LEF paths count from the DEF's folder
$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(CHANNEL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(CHANNEL_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='$(age_channel.GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=age_channel \
	  -rd in_def=$(CHANNEL_DIR)/final.def -rd in_files="$(age_channel.GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(CHANNEL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHANNEL_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Picture of the routed partition
$(PICTURE_DIR)/age_channel_routed.png: $(CHANNEL_DIR)/final.def $(CHANNEL_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -gui -no_splash $(CHANNEL_FLOW)/picture.tcl
	convert $@ -resize 480x -colors 16 $(PICTURE_OPTIONS) $@

# Targets that sign-off doesn't measure: insertion delay and skew, hold buffer area, SLVT share,
# utilization of the routed core
CHANNEL_TARGETS = clock_tree hold_buffers slvt utilization
$(CHANNEL_TARGETS:%=$(CHANNEL_DIR)/check_%.log): $(CHANNEL_DIR)/check_%.log: $(CHANNEL_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(CHANNEL_TARGETS:%=$(CHANNEL_DIR)/check_%.log): export DEF_FILE = $(CHANNEL_DIR)/final.def
$(CHANNEL_TARGETS:%=$(CHANNEL_DIR)/check_%.log): export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

.PHONY: age_channel_finish age_channel_gds age_channel_targets
age_channel_finish: $(CHANNEL_DIR)/final.odb
age_channel_gds: $(CHANNEL_DIR)/final.gds $(PICTURE_DIR)/age_channel_routed.png
age_channel_targets: $(CHANNEL_TARGETS:%=$(CHANNEL_DIR)/check_%.log)
