# 64-slot partition layout, on the stage scripts of release 1.0

include flow/age_channel_s64/config.mk

S64_PNR_DIR = build/s64/pnr/age_channel
S64_NETLIST ?= build/s64/synth/age_channel/age_channel.v
S64_SDC = constraints/age_channel.sdc
S64_FLOW = flow/age_channel
S64_COMMON = flow/config.mk flow/age_channel_s64/config.mk flow/age_channel_s64/flow.mk $(S64_FLOW)/load.tcl

# Take a setting from the derivative where it gives one, else from release 1.0
s64_setting = $(if $(filter undefined,$(origin age_channel_s64.$(1))),$(age_channel.$(1)),$(age_channel_s64.$(1)))

# Hand the settings to the stage scripts under their plain names, the derivative's last
$(S64_PNR_DIR)/%: export DESIGN_NAME = age_channel
$(S64_PNR_DIR)/%: export NETLIST = $(S64_NETLIST)
$(S64_PNR_DIR)/%: export SDC_FILE = $(S64_SDC)
$(S64_PNR_DIR)/%: export RESULTS_DIR = $(S64_PNR_DIR)
$(S64_PNR_DIR)/%: export FLOW_DIR = $(S64_FLOW)
$(S64_PNR_DIR)/%: export SCAN_DIR = flow/scan
$(foreach setting,$(filter age_channel.%,$(.VARIABLES)),\
  $(eval $(S64_PNR_DIR)/%: export $(setting:age_channel.%=%) = $$($(setting))))
$(foreach setting,$(filter age_channel_s64.%,$(.VARIABLES)),\
  $(eval $(S64_PNR_DIR)/%: export $(setting:age_channel_s64.%=%) = $$($(setting))))

# Run one stage; the log keeps what the router printed
define run_s64_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(S64_PNR_DIR)
	set -o pipefail; $(PNR) -exit $(S64_FLOW)/$(1).tcl 2>&1 | tee $(S64_PNR_DIR)/$(1).log
endef

# Floorplan: outline, macros, taps, pins, scan flops
$(S64_PNR_DIR)/1_floorplan.odb: $(S64_NETLIST) $(S64_SDC) $(S64_FLOW)/floorplan.tcl flow/scan/swap.tcl $(S64_COMMON)
	$(call run_s64_stage,floorplan)

# Power grid
$(S64_PNR_DIR)/2_pdn.odb: $(S64_PNR_DIR)/1_floorplan.odb $(S64_FLOW)/pdn.tcl $(S64_COMMON)
	$(call run_s64_stage,pdn)

# Placement, scan chains and placed timing
$(S64_PNR_DIR)/3_place.odb: $(S64_PNR_DIR)/2_pdn.odb $(S64_SDC) $(S64_FLOW)/place.tcl flow/scan/stitch.tcl $(S64_COMMON)
	$(call run_s64_stage,place)

# Floorplan and scan targets of the placed design
$(S64_PNR_DIR)/check_floorplan.log: $(S64_PNR_DIR)/3_place.odb scripts/check_floorplan.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Picture of the placed partition
$(S64_PNR_DIR)/placed.png: $(S64_PNR_DIR)/3_place.odb $(S64_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(S64_FLOW)/picture.tcl

$(S64_PNR_DIR)/check_floorplan.log $(S64_PNR_DIR)/placed.png: export DEF_FILE = $(S64_PNR_DIR)/3_place.def
$(S64_PNR_DIR)/check_floorplan.log $(S64_PNR_DIR)/placed.png: export IMAGE_FILE = $(S64_PNR_DIR)/placed.png

# Picture of the placed credit counters, the first and the added 32 slots apart
$(S64_PNR_DIR)/credit_placed.png: $(S64_PNR_DIR)/3_place.odb flow/age_channel_s64/credit_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(S64_PNR_DIR)/3_place.def IMAGE_FILE=$@ \
	  openroad -gui -no_splash flow/age_channel_s64/credit_picture.tcl

# Placed timing of the credit check and of every other endpoint, for both partitions
%/credit_check.log: %/3_place.odb scripts/report_credit_check.tcl
	set -o pipefail; ODB_FILE=$< $(PNR) -exit scripts/report_credit_check.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# The same after the clock tree, and on the wires that the routing and ECO stages extracted
%/credit_check_cts.log: %/4_cts.odb scripts/report_credit_check.tcl
	set -o pipefail; ODB_FILE=$< CLOCK_TREE=1 $(PNR) -exit scripts/report_credit_check.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
%/credit_check_route.log: %/5_route.odb %/5_route.spef scripts/report_credit_check.tcl
	set -o pipefail; ODB_FILE=$< SPEF_FILE=$*/5_route.spef CLOCK_TREE=1 $(PNR) -exit scripts/report_credit_check.tcl 2>&1 \
	  | tee $@.partial
	mv $@.partial $@
%/credit_check_eco.log: %/6_eco.odb %/6_eco.spef scripts/report_credit_check.tcl
	set -o pipefail; ODB_FILE=$< SPEF_FILE=$*/6_eco.spef CLOCK_TREE=1 $(PNR) -exit scripts/report_credit_check.tcl 2>&1 \
	  | tee $@.partial
	mv $@.partial $@

.PHONY: age_channel_s64_floorplan age_channel_s64_pdn age_channel_s64_place age_channel_s64_check \
  age_channel_s64_picture age_channel_s64_credit age_channel_credit
age_channel_s64_floorplan: $(S64_PNR_DIR)/1_floorplan.odb
age_channel_s64_pdn: $(S64_PNR_DIR)/2_pdn.odb
age_channel_s64_place: $(S64_PNR_DIR)/3_place.odb
age_channel_s64_check: $(S64_PNR_DIR)/check_floorplan.log
age_channel_s64_picture: $(S64_PNR_DIR)/placed.png $(S64_PNR_DIR)/credit_placed.png
age_channel_s64_credit: $(foreach stage,credit_check credit_check_cts credit_check_route credit_check_eco,\
  $(S64_PNR_DIR)/$(stage).log)
age_channel_credit: $(CHANNEL_DIR)/credit_check.log

# Clock tree, memory clocks, repair at both corners
$(S64_PNR_DIR)/4_cts.odb: $(S64_PNR_DIR)/3_place.odb $(S64_SDC) $(S64_FLOW)/cts.tcl flow/memory_clock.tcl $(S64_COMMON)
	$(call run_s64_stage,cts)

# Global route, repair, detailed route
$(S64_PNR_DIR)/5_route.odb: $(S64_PNR_DIR)/4_cts.odb $(S64_SDC) $(S64_FLOW)/route.tcl $(S64_COMMON)
	$(call run_s64_stage,route)

# Timing ECO on the routed database
$(S64_PNR_DIR)/6_eco.odb: $(S64_PNR_DIR)/5_route.odb $(S64_SDC) $(S64_FLOW)/eco.tcl $(S64_COMMON)
	$(call run_s64_stage,eco)

# Fill, final database, DEF and netlist
$(S64_PNR_DIR)/final.odb: $(S64_PNR_DIR)/6_eco.odb $(S64_FLOW)/finish.tcl $(S64_COMMON)
	$(call run_s64_stage,finish)
$(S64_PNR_DIR)/final.def $(S64_PNR_DIR)/final.v: $(S64_PNR_DIR)/final.odb
	test -f $@

.PHONY: age_channel_s64_cts age_channel_s64_route age_channel_s64_eco age_channel_s64_finish
age_channel_s64_cts: $(S64_PNR_DIR)/4_cts.odb
age_channel_s64_route: $(S64_PNR_DIR)/5_route.odb
age_channel_s64_eco: $(S64_PNR_DIR)/6_eco.odb
age_channel_s64_finish: $(S64_PNR_DIR)/final.odb

# Merge the kit's cell layouts into the final DEF; the layer file's LEF paths count from the DEF's folder
$(S64_PNR_DIR)/final.gds: $(S64_PNR_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(S64_PNR_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(S64_PNR_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='$(call s64_setting,GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=age_channel \
	  -rd in_def=$(S64_PNR_DIR)/final.def -rd in_files="$(call s64_setting,GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(S64_PNR_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(S64_PNR_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Picture of the routed partition, with the others that the build draws
$(PICTURE_DIR)/age_channel_s64_routed.png: $(S64_PNR_DIR)/final.def $(S64_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -gui -no_splash $(S64_FLOW)/picture.tcl
	convert $@ -resize 480x -colors 16 $(PICTURE_OPTIONS) $@

# Targets that sign-off doesn't measure, on the routed core
$(CHANNEL_TARGETS:%=$(S64_PNR_DIR)/check_%.log): $(S64_PNR_DIR)/check_%.log: $(S64_PNR_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(CHANNEL_TARGETS:%=$(S64_PNR_DIR)/check_%.log): export DEF_FILE = $(S64_PNR_DIR)/final.def
$(CHANNEL_TARGETS:%=$(S64_PNR_DIR)/check_%.log): export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

# Equivalence of the routed netlist with the derivative's source. The netlist is copied first, so that
# the check's own rules don't reach back into the layout stages.
$(S64_PNR_DIR)/eq.log: $(S64_PNR_DIR)/final.v $(S64_NETLIST)
	mkdir -p build/s64/eq_in
	cp $(S64_PNR_DIR)/final.v build/s64/eq_in/age_channel_s64.v
	set -o pipefail; $(MAKE) --no-print-directory eq-channel EQ_NETLIST=build/s64/eq_in/age_channel_s64.v \
	  CHANNEL_RTL="$(S64_CHANNEL_RTL)" STEP_SLOTS=64 EQ_HINTS=$(dir $(S64_NETLIST))stages EQ_DIR=build/s64/eq \
	  2>&1 | tee $@.partial
	mv $@.partial $@

# Shift through every chain of the routed netlist
.PHONY: age_channel_s64_scan
age_channel_s64_scan: $(S64_PNR_DIR)/final.v check-cells
	$(call scan_run,age_channel_s64_final,age_channel,$(S64_PNR_DIR)/final.v,)
	@echo "scan check: PASS"

.PHONY: age_channel_s64_gds age_channel_s64_targets age_channel_s64_eq
age_channel_s64_gds: $(S64_PNR_DIR)/final.gds $(PICTURE_DIR)/age_channel_s64_routed.png
age_channel_s64_targets: $(CHANNEL_TARGETS:%=$(S64_PNR_DIR)/check_%.log)
age_channel_s64_eq: $(S64_PNR_DIR)/eq.log
