# Top level layout

include flow/config.mk
include flow/age_top/config.mk

TOP_DIR = build/pnr/age_top
TOP_NETLIST ?= build/synth/age_top/age_top.v
TOP_SDC = constraints/age_top.sdc
TOP_FLOW = flow/age_top
TOP_ABSTRACT = $(age_top.ABSTRACT_DIR)
TOP_COMMON = flow/config.mk $(TOP_FLOW)/config.mk $(TOP_FLOW)/flow.mk

# Hand the level's settings to the stage scripts under their plain names
$(TOP_DIR)/%: export DESIGN_NAME = age_top
$(TOP_DIR)/%: export NETLIST = $(TOP_NETLIST)
$(TOP_DIR)/%: export SDC_FILE = $(TOP_SDC)
$(TOP_DIR)/%: export RESULTS_DIR = $(TOP_DIR)
$(TOP_DIR)/%: export FLOW_DIR = $(TOP_FLOW)
$(TOP_DIR)/%: export SCAN_DIR = flow/scan
$(TOP_DIR)/%: export CHANNEL_LEF = $(TOP_ABSTRACT)/age_channel.lef
$(TOP_DIR)/%: export CHANNEL_LIB = $(TOP_ABSTRACT)/age_channel_slow.lib
$(foreach setting,$(filter age_top.%,$(.VARIABLES)),\
  $(eval $(TOP_DIR)/%: export $(setting:age_top.%=%) = $$($(setting))))
# Release 1.0's top alone buffers the scan enable's port in its ECO stage. Its scan_en port drives the
# reset synchronizer's first scan flop beside a buffer, and sign-off's check of port buffers fails on
# it since the shift constraints time scan_en as a switching input. The setting stands here, not in
# config.mk, because release 1.1's top takes the settings of config.mk and needs no such buffer, and
# release 1.2's sets its own.
$(TOP_DIR)/%: export SCAN_ENABLE_BUFFER = 1

# Run one stage; the log keeps what the tool printed
define run_top_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(TOP_DIR)/reports
	set -o pipefail; $(PNR) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_DIR)/$(1).log
endef

# Partition views, one corner a session; the partition's extracted wires come from its clock tree
# check, which writes them
$(TOP_ABSTRACT)/age_channel_%.lib: $(age_top.CHANNEL_ODB) $(CHANNEL_DIR)/check_clock_tree.log $(age_top.CHANNEL_SDC) \
    $(TOP_FLOW)/abstract.tcl $(TOP_COMMON)
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(TOP_ABSTRACT)
	set -o pipefail; CORNER=$* $(PNR) -exit $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_ABSTRACT)/abstract_$*.log
$(TOP_ABSTRACT)/age_channel.lef: $(TOP_ABSTRACT)/age_channel_slow.lib
	test -f $@

$(TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_ODB = $(age_top.CHANNEL_ODB)
$(TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_SPEF = $(age_top.CHANNEL_SPEF)
$(TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_SDC = $(age_top.CHANNEL_SDC)
$(TOP_ABSTRACT)/age_channel_%.lib: export ABSTRACT_DIR = $(TOP_ABSTRACT)
$(TOP_ABSTRACT)/age_channel_%.lib: export SLOW_LIBS = $(age_top.SLOW_LIBS)
$(TOP_ABSTRACT)/age_channel_%.lib: export TYPICAL_LIBS = $(age_top.TYPICAL_LIBS)
$(TOP_ABSTRACT)/age_channel_%.lib: export FAST_LIBS = $(age_top.FAST_LIBS)

# Floorplan: outline, partitions, memories, notch, taps, pins
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_ABSTRACT)/age_channel.lef $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(call run_top_stage,floorplan)

# Power grid and bump list
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(call run_top_stage,pdn)

# Scan flops, placement, scan chains and placed timing
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(TOP_ABSTRACT)/age_channel_slow.lib \
    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/corner.tcl $(TOP_FLOW)/scan.tcl flow/scan/swap.tcl $(TOP_COMMON)
	$(call run_top_stage,place)

# Static IR estimate of the placed grid from the stage's bump list
$(TOP_DIR)/reports/3_place_ir.rpt: export BUMPS_FILE = $(TOP_DIR)/bumps.toml
$(TOP_DIR)/reports/3_place_ir.rpt: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/ir.tcl
	$(call run_top_stage,ir)

# Bump list for the sign-off's power sources
$(TOP_FLOW)/bumps.toml: $(TOP_DIR)/2_pdn.odb
	cp $(TOP_DIR)/bumps.toml $@

# Picture of the placed top, drawn from the DEF
$(PICTURE_DIR)/age_top_placed.png: $(TOP_DIR)/3_place.odb $(TOP_FLOW)/image.tcl
	mkdir -p $(@D)
	set -o pipefail; DEF_FILE=$(TOP_DIR)/3_place.def IMAGE_FILE=$@ CHANNEL_LEF=$(TOP_ABSTRACT)/age_channel.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_DIR)/image.log

.PHONY: age_top_abstract age_top_floorplan age_top_pdn age_top_place age_top_ir age_top_bumps age_top_picture
age_top_abstract: $(TOP_ABSTRACT)/age_channel.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/age_channel_$(corner).lib)
age_top_floorplan: $(TOP_DIR)/1_floorplan.odb
age_top_pdn: $(TOP_DIR)/2_pdn.odb
age_top_place: $(TOP_DIR)/3_place.odb
age_top_ir: $(TOP_DIR)/reports/3_place_ir.rpt
age_top_bumps: $(TOP_FLOW)/bumps.toml
age_top_picture: $(PICTURE_DIR)/age_top_placed.png

# Fast corner of the partition, for hold
$(TOP_DIR)/%: export CHANNEL_FAST_LIB = $(TOP_ABSTRACT)/age_channel_fast.lib
$(TOP_DIR)/%: export CHANNEL_TYPICAL_LIB = $(TOP_ABSTRACT)/age_channel_typical.lib

# Clock H-tree from the entry to the partitions' taps and the top's own tap
$(TOP_DIR)/4_1_htree.odb: $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_FLOW)/htree.tcl $(TOP_COMMON)
	$(call run_top_stage,htree)

.PHONY: age_top_htree
age_top_htree: $(TOP_DIR)/4_1_htree.odb

# Tree below the top tap, balanced to the partitions, top arm matched, repair at both corners
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_1_htree.odb $(TOP_SDC) $(TOP_FLOW)/cts.tcl flow/memory_clock.tcl $(TOP_FLOW)/corner.tcl $(TOP_COMMON)
	$(call run_top_stage,cts)

.PHONY: age_top_cts
age_top_cts: $(TOP_DIR)/4_cts.odb

# Global route, repair, detailed route
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/corner.tcl $(TOP_COMMON)
	$(call run_top_stage,route)

.PHONY: age_top_route
age_top_route: $(TOP_DIR)/5_route.odb

# Timing ECO on the routed database
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_SDC) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corner.tcl $(TOP_COMMON)
	$(call run_top_stage,eco)

# Fill, final database, DEF and netlist
$(TOP_DIR)/final.odb: $(TOP_DIR)/6_eco.odb $(TOP_FLOW)/finish.tcl $(TOP_COMMON)
	$(call run_top_stage,finish)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	test -f $@

# Merge the kit's cells and the partitions' layout into the final DEF; the layer file's LEF paths count
# from the DEF's folder
CHANNEL_GDS = build/pnr/age_channel/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(CHANNEL_GDS) scripts/merge_flat_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(TOP_ABSTRACT)/age_channel.lef \
	  --reference-dir $(TOP_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --def $(TOP_DIR)/final.def \
	  --tech $(TOP_DIR)/klayout.lyt --cells $(age_top.GDS_FILES) --block age_channel=$(CHANNEL_GDS) \
	  --allow-empty '$(age_top.GDS_ALLOW_EMPTY)' --out $(@:.gds=.partial.gds) 2>&1 | tee $(TOP_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Flat layout: the partitions' instances dissolved into the top
FLAT_DIR = build/pnr/flat
$(FLAT_DIR)/age_flat.gds: $(TOP_DIR)/final.gds $(CHANNEL_GDS) scripts/merge_flat_gds.py
	mkdir -p $(FLAT_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --gds $(TOP_DIR)/final.gds \
	  --block age_channel=$(CHANNEL_GDS) --flatten --allow-empty '$(age_top.GDS_ALLOW_EMPTY)' \
	  --out $(@:.gds=.partial.gds) 2>&1 | tee $(FLAT_DIR)/merge.log
	mv $(@:.gds=.partial.gds) $@

# Arrival at each clock tap on the extracted routed top, one corner a session
$(TOP_DIR)/reports/htree_%.rpt: $(TOP_DIR)/final.def scripts/htree_report.tcl
	mkdir -p $(TOP_DIR)/reports
	set -o pipefail; CORNER=$* LIBS="$(if $(filter slow,$*),$(LIB_FILES) $(TOP_ABSTRACT)/age_channel_slow.lib,$(age_top.FAST_LIBS) $(TOP_ABSTRACT)/age_channel_fast.lib)" \
	  DEF_FILE=$< SDC_FILE=$(TOP_SDC) CHANNEL_LEF=$(TOP_ABSTRACT)/age_channel.lef REPORT_DIR=$(TOP_DIR)/reports \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -exit -no_splash scripts/htree_report.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Picture of the routed top
$(PICTURE_DIR)/age_top_routed.png: $(TOP_DIR)/final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ CHANNEL_LEF=$(TOP_ABSTRACT)/age_channel.lef \
	  openroad -exit -no_splash $(TOP_FLOW)/picture.tcl 2>&1 | tee $(TOP_DIR)/picture.log
	convert $@ -resize 700x -colors 32 $(PICTURE_OPTIONS) $@

.PHONY: age_top_eco age_top_finish age_top_gds age_top_flat age_top_taps age_top_routed_picture
age_top_eco: $(TOP_DIR)/6_eco.odb
age_top_finish: $(TOP_DIR)/final.odb
age_top_gds: $(TOP_DIR)/final.gds
age_top_flat: $(FLAT_DIR)/age_flat.gds
age_top_taps: $(TOP_DIR)/reports/htree_slow.rpt $(TOP_DIR)/reports/htree_fast.rpt
age_top_routed_picture: $(PICTURE_DIR)/age_top_routed.png

# Plain channel widths between the partitions and the top's memories
$(TOP_DIR)/check_channels.log: export DEF_FILE = $(TOP_DIR)/final.def
$(TOP_DIR)/check_channels.log: $(TOP_DIR)/final.def scripts/check_channels.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_channels.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

.PHONY: age_top_channels
age_top_channels: $(TOP_DIR)/check_channels.log
