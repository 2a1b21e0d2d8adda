# Top layout with the 64-slot partitions, on the stage scripts of release 1.0

include flow/age_top_s64/config.mk

S64_TOP_DIR = build/s64/pnr/age_top
S64_TOP_NETLIST ?= build/s64/synth/age_top/age_top.v
S64_TOP_SDC = constraints/age_top.sdc
S64_TOP_FLOW = flow/age_top
S64_TOP_ABSTRACT = $(age_top_s64.ABSTRACT_DIR)
S64_TOP_COMMON = flow/config.mk $(S64_TOP_FLOW)/config.mk flow/age_top_s64/config.mk flow/age_top_s64/flow.mk
S64_CHANNEL_GDS = build/s64/pnr/age_channel/final.gds
S64_FLAT_DIR = build/s64/pnr/flat

# Take a setting from the derivative where it gives one, else from release 1.0
s64_top_setting = $(if $(filter undefined,$(origin age_top_s64.$(1))),$(age_top.$(1)),$(age_top_s64.$(1)))

# Hand the settings to the stage scripts under their plain names, the derivative's last
$(S64_TOP_DIR)/%: export DESIGN_NAME = age_top
$(S64_TOP_DIR)/%: export NETLIST = $(S64_TOP_NETLIST)
$(S64_TOP_DIR)/%: export SDC_FILE = $(S64_TOP_SDC)
$(S64_TOP_DIR)/%: export RESULTS_DIR = $(S64_TOP_DIR)
$(S64_TOP_DIR)/%: export FLOW_DIR = $(S64_TOP_FLOW)
$(S64_TOP_DIR)/%: export SCAN_DIR = flow/scan
$(S64_TOP_DIR)/%: export CHANNEL_LEF = $(S64_TOP_ABSTRACT)/age_channel.lef
$(S64_TOP_DIR)/%: export CHANNEL_LIB = $(S64_TOP_ABSTRACT)/age_channel_slow.lib
$(S64_TOP_DIR)/%: export CHANNEL_FAST_LIB = $(S64_TOP_ABSTRACT)/age_channel_fast.lib
$(S64_TOP_DIR)/%: export CHANNEL_TYPICAL_LIB = $(S64_TOP_ABSTRACT)/age_channel_typical.lib
$(foreach setting,$(filter age_top.%,$(.VARIABLES)),\
  $(eval $(S64_TOP_DIR)/%: export $(setting:age_top.%=%) = $$($(setting))))
$(foreach setting,$(filter age_top_s64.%,$(.VARIABLES)),\
  $(eval $(S64_TOP_DIR)/%: export $(setting:age_top_s64.%=%) = $$($(setting))))

# Run one stage; the log keeps what the router printed
define run_s64_top_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(S64_TOP_DIR)/reports
	set -o pipefail; $(PNR) -exit $(S64_TOP_FLOW)/$(1).tcl 2>&1 | tee $(S64_TOP_DIR)/$(1).log
endef

# Partition views, one corner a session, from the routed partition and the extracted wires that its
# clock tree check writes
$(S64_TOP_ABSTRACT)/age_channel_%.lib: $(call s64_top_setting,CHANNEL_ODB) build/s64/pnr/age_channel/check_clock_tree.log \
    $(age_top.CHANNEL_SDC) $(S64_TOP_FLOW)/abstract.tcl $(S64_TOP_COMMON)
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(S64_TOP_ABSTRACT)
	set -o pipefail; CORNER=$* $(PNR) -exit $(S64_TOP_FLOW)/abstract.tcl 2>&1 | tee $(S64_TOP_ABSTRACT)/abstract_$*.log
$(S64_TOP_ABSTRACT)/age_channel.lef: $(S64_TOP_ABSTRACT)/age_channel_slow.lib
	test -f $@

$(S64_TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_ODB = $(call s64_top_setting,CHANNEL_ODB)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_SPEF = $(call s64_top_setting,CHANNEL_SPEF)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export CHANNEL_SDC = $(age_top.CHANNEL_SDC)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export ABSTRACT_DIR = $(S64_TOP_ABSTRACT)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export SLOW_LIBS = $(age_top.SLOW_LIBS)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export TYPICAL_LIBS = $(age_top.TYPICAL_LIBS)
$(S64_TOP_ABSTRACT)/age_channel_%.lib: export FAST_LIBS = $(age_top.FAST_LIBS)

S64_TOP_VIEWS = $(S64_TOP_ABSTRACT)/age_channel.lef $(S64_TOP_ABSTRACT)/age_channel_slow.lib \
  $(S64_TOP_ABSTRACT)/age_channel_fast.lib

# Floorplan: outline, partitions, memories, notch, taps, pins
$(S64_TOP_DIR)/1_floorplan.odb: $(S64_TOP_NETLIST) $(S64_TOP_VIEWS) $(S64_TOP_FLOW)/floorplan.tcl flow/scan/swap.tcl \
    $(S64_TOP_COMMON)
	$(call run_s64_top_stage,floorplan)

# Power grid and bump list
$(S64_TOP_DIR)/2_pdn.odb: $(S64_TOP_DIR)/1_floorplan.odb $(S64_TOP_FLOW)/pdn.tcl $(S64_TOP_COMMON)
	$(call run_s64_top_stage,pdn)

# Bump list for the sign-off's power sources, committed with the stage that writes it
flow/age_top_s64/bumps.toml: $(S64_TOP_DIR)/2_pdn.odb
	cp $(S64_TOP_DIR)/bumps.toml $@

# Scan flops, placement, scan chains, placed timing and a first global route
$(S64_TOP_DIR)/3_place.odb: $(S64_TOP_DIR)/2_pdn.odb $(S64_TOP_SDC) $(S64_TOP_FLOW)/place.tcl $(S64_TOP_FLOW)/corner.tcl \
    $(S64_TOP_FLOW)/scan.tcl flow/scan/swap.tcl $(S64_TOP_COMMON)
	$(call run_s64_top_stage,place)

# Static IR estimate of the placed grid from the stage's bump list
$(S64_TOP_DIR)/reports/3_place_ir.rpt: export BUMPS_FILE = $(S64_TOP_DIR)/bumps.toml
$(S64_TOP_DIR)/reports/3_place_ir.rpt: $(S64_TOP_DIR)/3_place.odb $(S64_TOP_FLOW)/ir.tcl
	$(call run_s64_top_stage,ir)

# Clock H-tree, the tree below the top tap, routing, timing ECO and finish
$(S64_TOP_DIR)/4_1_htree.odb: $(S64_TOP_DIR)/3_place.odb $(S64_TOP_SDC) $(S64_TOP_FLOW)/htree.tcl $(S64_TOP_COMMON)
	$(call run_s64_top_stage,htree)
$(S64_TOP_DIR)/4_cts.odb: $(S64_TOP_DIR)/4_1_htree.odb $(S64_TOP_SDC) $(S64_TOP_FLOW)/cts.tcl flow/memory_clock.tcl \
    $(S64_TOP_FLOW)/corner.tcl $(S64_TOP_COMMON)
	$(call run_s64_top_stage,cts)
$(S64_TOP_DIR)/5_route.odb: $(S64_TOP_DIR)/4_cts.odb $(S64_TOP_SDC) $(S64_TOP_FLOW)/route.tcl $(S64_TOP_FLOW)/corner.tcl \
    $(S64_TOP_COMMON)
	$(call run_s64_top_stage,route)
$(S64_TOP_DIR)/6_eco.odb: $(S64_TOP_DIR)/5_route.odb $(S64_TOP_SDC) $(S64_TOP_FLOW)/eco.tcl $(S64_TOP_FLOW)/corner.tcl \
    $(S64_TOP_COMMON)
	$(call run_s64_top_stage,eco)
$(S64_TOP_DIR)/final.odb: $(S64_TOP_DIR)/6_eco.odb $(S64_TOP_FLOW)/finish.tcl $(S64_TOP_COMMON)
	$(call run_s64_top_stage,finish)
$(S64_TOP_DIR)/final.def $(S64_TOP_DIR)/final.v $(S64_TOP_DIR)/final.spef: $(S64_TOP_DIR)/final.odb
	test -f $@

# Merge the kit's cells and the partitions' layout into the final DEF; the layer file's LEF paths count
# from the DEF's folder
$(S64_TOP_DIR)/final.gds: $(S64_TOP_DIR)/final.def $(S64_CHANNEL_GDS) scripts/merge_flat_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(S64_TOP_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(S64_TOP_ABSTRACT)/age_channel.lef \
	  --reference-dir $(S64_TOP_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --def $(S64_TOP_DIR)/final.def \
	  --tech $(S64_TOP_DIR)/klayout.lyt --cells $(call s64_top_setting,GDS_FILES) --block age_channel=$(S64_CHANNEL_GDS) \
	  --allow-empty '$(call s64_top_setting,GDS_ALLOW_EMPTY)' --out $(@:.gds=.partial.gds) 2>&1 | tee $(S64_TOP_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Flat layout: the partitions' instances dissolved into the top
$(S64_FLAT_DIR)/age_flat.gds: $(S64_TOP_DIR)/final.gds $(S64_CHANNEL_GDS) scripts/merge_flat_gds.py
	mkdir -p $(S64_FLAT_DIR)
	set -o pipefail; python3 scripts/merge_flat_gds.py --top age_top --gds $(S64_TOP_DIR)/final.gds \
	  --block age_channel=$(S64_CHANNEL_GDS) --flatten --allow-empty '$(call s64_top_setting,GDS_ALLOW_EMPTY)' \
	  --out $(@:.gds=.partial.gds) 2>&1 | tee $(S64_FLAT_DIR)/merge.log
	mv $(@:.gds=.partial.gds) $@

.PHONY: age_top_s64_abstract age_top_s64_floorplan age_top_s64_pdn age_top_s64_bumps age_top_s64_place age_top_s64_ir \
  age_top_s64_htree age_top_s64_cts age_top_s64_route age_top_s64_eco age_top_s64_finish age_top_s64_gds \
  age_top_s64_flat
age_top_s64_abstract: $(S64_TOP_VIEWS) $(S64_TOP_ABSTRACT)/age_channel_typical.lib
age_top_s64_floorplan: $(S64_TOP_DIR)/1_floorplan.odb
age_top_s64_pdn: $(S64_TOP_DIR)/2_pdn.odb
age_top_s64_bumps: flow/age_top_s64/bumps.toml
age_top_s64_place: $(S64_TOP_DIR)/3_place.odb
age_top_s64_ir: $(S64_TOP_DIR)/reports/3_place_ir.rpt
age_top_s64_htree: $(S64_TOP_DIR)/4_1_htree.odb
age_top_s64_cts: $(S64_TOP_DIR)/4_cts.odb
age_top_s64_route: $(S64_TOP_DIR)/5_route.odb
age_top_s64_eco: $(S64_TOP_DIR)/6_eco.odb
age_top_s64_finish: $(S64_TOP_DIR)/final.odb
age_top_s64_gds: $(S64_TOP_DIR)/final.gds
age_top_s64_flat: $(S64_FLAT_DIR)/age_flat.gds

# Arrival at each clock tap on the extracted routed top, one corner a session
$(S64_TOP_DIR)/reports/htree_%.rpt: $(S64_TOP_DIR)/final.def scripts/htree_report.tcl
	mkdir -p $(S64_TOP_DIR)/reports
	set -o pipefail; CORNER=$* \
	  LIBS="$(if $(filter slow,$*),$(LIB_FILES) $(S64_TOP_ABSTRACT)/age_channel_slow.lib,$(age_top.FAST_LIBS) $(S64_TOP_ABSTRACT)/age_channel_fast.lib)" \
	  DEF_FILE=$< SDC_FILE=$(S64_TOP_SDC) CHANNEL_LEF=$(S64_TOP_ABSTRACT)/age_channel.lef REPORT_DIR=$(S64_TOP_DIR)/reports \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -exit -no_splash scripts/htree_report.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Plain channel widths between the partitions and the top's memories
$(S64_TOP_DIR)/check_channels.log: $(S64_TOP_DIR)/final.def scripts/check_channels.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_channels.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Hold buffer area and SLVT share of the top's own cells
$(TOP_TARGETS:%=$(S64_TOP_DIR)/check_%.log): $(S64_TOP_DIR)/check_%.log: $(S64_TOP_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(S64_TOP_DIR)/check_%.log: export DEF_FILE = $(S64_TOP_DIR)/final.def
$(TOP_TARGETS:%=$(S64_TOP_DIR)/check_%.log): export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(S64_TOP_ABSTRACT)/age_channel.lef
$(TOP_TARGETS:%=$(S64_TOP_DIR)/check_%.log): export HOLD_BUFFER_NAMES = hold*

# Picture of the placed and of the routed top
$(PICTURE_DIR)/age_top_s64_placed.png: $(S64_TOP_DIR)/3_place.odb $(S64_TOP_FLOW)/image.tcl
	mkdir -p $(@D)
	set -o pipefail; DEF_FILE=$(S64_TOP_DIR)/3_place.def IMAGE_FILE=$@ CHANNEL_LEF=$(S64_TOP_ABSTRACT)/age_channel.lef \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(S64_TOP_FLOW)/image.tcl 2>&1 | tee $(S64_TOP_DIR)/image.log
$(PICTURE_DIR)/age_top_s64_routed.png: $(S64_TOP_DIR)/final.def $(S64_TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ CHANNEL_LEF=$(S64_TOP_ABSTRACT)/age_channel.lef \
	  openroad -exit -no_splash $(S64_TOP_FLOW)/picture.tcl 2>&1 | tee $(S64_TOP_DIR)/picture.log
	convert $@ -resize 700x -colors 32 $(PICTURE_OPTIONS) $@

.PHONY: age_top_s64_taps age_top_s64_channels age_top_s64_targets age_top_s64_picture age_top_s64_routed_picture
age_top_s64_taps: $(S64_TOP_DIR)/reports/htree_slow.rpt $(S64_TOP_DIR)/reports/htree_fast.rpt
age_top_s64_channels: $(S64_TOP_DIR)/check_channels.log
age_top_s64_targets: $(TOP_TARGETS:%=$(S64_TOP_DIR)/check_%.log)
age_top_s64_picture: $(PICTURE_DIR)/age_top_s64_placed.png
age_top_s64_routed_picture: $(PICTURE_DIR)/age_top_s64_routed.png
