# Functional ECO of the routed channel partition

ECO_PNR_DIR = build/pnr/age_channel_eco
ECO_FLOW = flow/age_channel_eco
ECO_START = $(CHANNEL_DIR)/final.odb
ECO_ROUTED_NETLIST = $(CHANNEL_DIR)/final.v
ECO_NEW_NETLIST ?= build/eco/synth/age_channel/age_channel.v
ECO_COMMON = flow/config.mk $(ECO_FLOW)/flow.mk $(CHANNEL_FLOW)/load.tcl $(ECO_FLOW)/common.tcl

# Threads of the router and the timer
age_channel_eco.ECO_THREADS = 6
# New flops join leaf nets whose clock arrives within this many ps of the mean, at most this many a leaf
age_channel_eco.CLOCK_WINDOW = 10
age_channel_eco.CLOCK_LEAF_GAIN = 6
# Prover processes of the netlist difference
age_channel_eco.DIFF_PROCESSES = 6
# Margins of the repairs, in ps. Setup has none on global routes, where the released layout reads
# 14 ps worse than at sign-off's extraction, so that the repair doesn't rework released paths.
age_channel_eco.SETUP_MARGIN = 0
# At sign-off's extraction a little is kept in hand for the wires that the next route moves
age_channel_eco.CLOSE_SETUP_MARGIN = 5
# Area recovery sizes cells down to this setup slack at the flow's extraction, which read 7 to 16 ps
# under sign-off's own in the runs so far
age_channel_eco.AREA_SETUP_MARGIN = 2
age_channel_eco.HOLD_MARGIN = 10
age_channel_eco.SLEW_MARGIN = 10
age_channel_eco.CAP_MARGIN = 10
# Hold slack, in ps, that a path must keep without a released hold buffer for area recovery to take
# the buffer out; the repairs at sign-off's extraction keep HOLD_MARGIN, and the rest covers the
# changed load on the buffer's driver
age_channel_eco.HOLD_REMOVAL_MARGIN = 12
# Utilization, in points, kept under the partition's limit for the repairs at sign-off's extraction
# when area is recovered
age_channel_eco.AREA_RESERVE = 0.2
# Corners that the per-corner wire files are written for; the kit has one set of extraction rules
age_channel_eco.SPEF_CORNERS = SS TT FF

# Hand the settings to the stage scripts under their plain names
$(ECO_PNR_DIR)/%: export DESIGN_NAME = age_channel
$(ECO_PNR_DIR)/%: export SDC_FILE = $(CHANNEL_SDC)
$(ECO_PNR_DIR)/%: export RESULTS_DIR = $(ECO_PNR_DIR)
$(ECO_PNR_DIR)/%: export FLOW_DIR = $(ECO_FLOW)
$(ECO_PNR_DIR)/%: export CHANNEL_FLOW := $(CHANNEL_FLOW)
$(ECO_PNR_DIR)/%: export START_ODB = $(ECO_START)
$(ECO_PNR_DIR)/%: export ECO_EDITS = $(ECO_PNR_DIR)/edits.tcl
$(foreach setting,$(filter age_channel.%,$(.VARIABLES)),\
  $(eval $(ECO_PNR_DIR)/%: export $(setting:age_channel.%=%) = $$($(setting))))
$(foreach setting,$(filter age_channel_eco.%,$(.VARIABLES)),\
  $(eval $(ECO_PNR_DIR)/%: export $(setting:age_channel_eco.%=%) = $$($(setting))))

define eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	mkdir -p $(ECO_PNR_DIR)
	set -o pipefail; $(PNR) -exit $(ECO_FLOW)/$(1).tcl 2>&1 | tee $(ECO_PNR_DIR)/$(1).log
endef
eco_command = set -o pipefail; $(3) $(PNR) -exit $(ECO_FLOW)/$(1).tcl 2>&1 | tee $(2)

# Registers and cones that the change touches, found against the routed netlist, as its edits
$(ECO_PNR_DIR)/edits.tcl: $(ECO_NEW_NETLIST) $(ECO_ROUTED_NETLIST) scripts/eco_diff.py scripts/scan_chains.py
	mkdir -p $(ECO_PNR_DIR)/diff
	set -o pipefail; python3 scripts/eco_diff.py --top age_channel --new $(ECO_NEW_NETLIST) \
	  --routed $(ECO_ROUTED_NETLIST) $(SC_LEF:%=--lef %) $(ADDITIONAL_LEFS:%=--lef %) $(SLOW_LIB_FILES:%=--lib %) \
	  --processes $(age_channel_eco.DIFF_PROCESSES) --work $(ECO_PNR_DIR)/diff --report $(ECO_PNR_DIR)/diff.txt \
	  --tcl $@.partial 2>&1 | tee $(ECO_PNR_DIR)/diff.log
	mv $@.partial $@

# Worst paths of the released layout at sign-off's extraction
$(ECO_PNR_DIR)/0_before.log: $(ECO_START) $(CHANNEL_SDC) $(ECO_FLOW)/extract.tcl $(ECO_COMMON)
	mkdir -p $(ECO_PNR_DIR)
	$(call eco_command,extract,$@.partial,EXTRACT_IN=$(ECO_START) SPEF_OUT=$(ECO_PNR_DIR)/0_before.spef)
	mv $@.partial $@

# Patch: remove the old cones, add the new ones, place and route them globally
$(ECO_PNR_DIR)/1_patch.odb: $(ECO_START) $(ECO_PNR_DIR)/edits.tcl $(CHANNEL_SDC) $(ECO_FLOW)/patch.tcl $(ECO_COMMON)
	$(call eco_stage,patch)

# Repair on the global routes, then route in detail
$(ECO_PNR_DIR)/2_route.odb: $(ECO_PNR_DIR)/1_patch.odb $(CHANNEL_SDC) $(ECO_FLOW)/route.tcl $(ECO_COMMON)
	$(call eco_stage,route)

# Repair at sign-off's extraction, each round from a fresh extraction of the last routed database
$(ECO_PNR_DIR)/3_close.odb: CLOSE_FROM = $(ECO_PNR_DIR)/2_route.odb
$(ECO_PNR_DIR)/4_close.odb: CLOSE_FROM = $(ECO_PNR_DIR)/3_close.odb
$(ECO_PNR_DIR)/3_close.odb: $(ECO_PNR_DIR)/2_route.odb
$(ECO_PNR_DIR)/4_close.odb: $(ECO_PNR_DIR)/3_close.odb
$(ECO_PNR_DIR)/3_close.odb $(ECO_PNR_DIR)/4_close.odb: $(CHANNEL_SDC) $(ECO_FLOW)/extract.tcl $(ECO_FLOW)/close.tcl $(ECO_COMMON)
	$(call eco_command,extract,$(@:.odb=_extract.log),EXTRACT_IN=$(CLOSE_FROM) SPEF_OUT=$(CLOSE_FROM:.odb=_signoff.spef))
	$(call eco_command,close,$(@:.odb=.log),CLOSE_IN=$(CLOSE_FROM) CLOSE_SPEF=$(CLOSE_FROM:.odb=_signoff.spef) CLOSE_OUT=$@)

# Fill, final database, DEF, netlist and wires
$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/4_close.odb $(ECO_FLOW)/finish.tcl $(ECO_COMMON)
	$(call eco_stage,finish)
$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef: $(ECO_PNR_DIR)/final.odb
	test -f $@

# Merge the kit's cell layouts into the final DEF, as the release partition's are
$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_PNR_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_PNR_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='$(age_channel.GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=age_channel \
	  -rd in_def=$(ECO_PNR_DIR)/final.def -rd in_files="$(age_channel.GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(ECO_PNR_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_PNR_DIR)/gds.log
	mv $(@:.gds=.partial.gds) $@

# Figures of the change against the released layout, and the check that every cell on a port keeps
# its release cell; a failed report stays under .partial
$(ECO_PNR_DIR)/report.log: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/0_before.log $(ECO_FLOW)/report.tcl $(ECO_COMMON)
	$(call eco_command,report,$@.partial)
	mv $@.partial $@

# Targets that sign-off doesn't measure, by the release's own checks: insertion delay and skew, hold
# buffer area, SLVT share, utilization of the routed core
ECO_TARGETS = $(CHANNEL_TARGETS:%=$(ECO_PNR_DIR)/check_%.log)
$(ECO_TARGETS): $(ECO_PNR_DIR)/check_%.log: $(ECO_PNR_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(ECO_TARGETS): export DEF_FILE = $(ECO_PNR_DIR)/final.def
$(ECO_TARGETS): export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

# Every flop on a scan chain of the routed netlist
$(ECO_PNR_DIR)/scan_chains.log: $(ECO_PNR_DIR)/final.v scripts/scan_chains.py
	set -o pipefail; python3 scripts/scan_chains.py $(ECO_PNR_DIR)/final.v --top age_channel 2>&1 | tee $@.partial
	mv $@.partial $@

# Equivalence of the routed netlist with the patched source. The netlist is copied first, so that
# the check's own rules don't reach back into the layout stages.
ECO_SRC_DIR ?= build/eco/src
ECO_SRC_RTL = $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(call design_files,designs/age_channel.json))
$(ECO_PNR_DIR)/eq.log: $(ECO_PNR_DIR)/final.v $(ECO_NEW_NETLIST)
	mkdir -p build/eco/eq_in
	cp $(ECO_PNR_DIR)/final.v build/eco/eq_in/age_channel_eco.v
	set -o pipefail; $(MAKE) --no-print-directory eq-channel EQ_NETLIST=build/eco/eq_in/age_channel_eco.v \
	  CHANNEL_RTL="$(ECO_SRC_RTL)" EQ_HINTS=$(dir $(ECO_NEW_NETLIST))stages EQ_DIR=build/eco/eq 2>&1 | tee $@.partial
	mv $@.partial $@

.PHONY: age_channel_eco_diff age_channel_eco_patch age_channel_eco_route age_channel_eco_close \
  age_channel_eco_finish age_channel_eco_gds age_channel_eco_report
age_channel_eco_diff: $(ECO_PNR_DIR)/edits.tcl
age_channel_eco_patch: $(ECO_PNR_DIR)/1_patch.odb
age_channel_eco_route: $(ECO_PNR_DIR)/2_route.odb
age_channel_eco_close: $(ECO_PNR_DIR)/4_close.odb
age_channel_eco_finish: $(ECO_PNR_DIR)/final.odb
age_channel_eco_gds: $(ECO_PNR_DIR)/final.gds
age_channel_eco_report: $(ECO_PNR_DIR)/report.log $(ECO_TARGETS) $(ECO_PNR_DIR)/scan_chains.log $(ECO_PNR_DIR)/eq.log

# Picture of the changed partition, the cells that the ECO added highlighted
$(PICTURE_DIR)/age_channel_eco_routed.png: $(ECO_PNR_DIR)/final.def $(ECO_FLOW)/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< START_CELLS=$(ECO_PNR_DIR)/start_cells.txt IMAGE_FILE=$@ \
	  openroad -gui -no_splash $(ECO_FLOW)/picture.tcl
	convert $@ -resize 480x -colors 16 $(PICTURE_OPTIONS) $@
.PHONY: age_channel_eco_picture
age_channel_eco_picture: $(PICTURE_DIR)/age_channel_eco_routed.png
