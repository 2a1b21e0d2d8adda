# Hand-off views of both levels

# Routed layouts that the views are made from. An ECO of the partition sets VIEWS_CHANNEL_DIR to its own
# folder, and the partition's views for the top's sign-off then go to its abstract folder.
VIEWS_CHANNEL_DIR ?= $(CHANNEL_DIR)
VIEWS_TOP_DIR ?= $(TOP_DIR)
VIEWS_CHANNEL_ABSTRACT ?= $(VIEWS_CHANNEL_DIR)/abstract
VIEWS_TOP_GDS ?= $(VIEWS_TOP_DIR)/final.gds
VIEWS_FLAT_GDS ?= $(FLAT_DIR)/age_flat.gds
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work

VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_THREADS = 4
# Lines of a session's log that are shown as it runs. The kit's libraries draw one warning for each
# timing group from an output pin, which stays in the log.
VIEWS_SHOWN = ^(views:|worst slack|Error|\[ERROR|\[WARNING)
VIEWS_HIDDEN = STA-1212
views_show = grep --line-buffered -E "$(VIEWS_SHOWN)" | grep --line-buffered -v "$(VIEWS_HIDDEN)"
VIEWS_LIBS_slow = $(age_top.SLOW_LIBS)
VIEWS_LIBS_typical = $(age_top.TYPICAL_LIBS)
VIEWS_LIBS_fast = $(age_top.FAST_LIBS)

# Name of a level's view in a mode at a corner; the functional views keep their release names
views_name = $(1)$(if $(filter shift,$(2)),_shift)_$(3)

# Each level's routed layout, its wires, its constraints without drivers, and its slow corner, on which
# the SDC files are resolved
VIEWS_LEVELS = age_channel age_top
VIEWS_DB_age_channel = $(VIEWS_CHANNEL_DIR)/final.odb
VIEWS_DB_age_top = $(VIEWS_TOP_DIR)/final.odb
VIEWS_DEF_age_channel = $(VIEWS_CHANNEL_DIR)/final.def
VIEWS_DEF_age_top = $(VIEWS_TOP_DIR)/final.def
VIEWS_SPEF_age_channel = $(VIEWS_CHANNEL_ABSTRACT)/age_channel.spef
VIEWS_SPEF_age_top = $(VIEWS_WORK)/age_top.spef
VIEWS_SDC_age_channel = $(VIEWS_CHANNEL_ABSTRACT)/age_channel
VIEWS_SDC_age_top = $(VIEWS_WORK)/age_top
VIEWS_SOURCE_SDC_func = constraints/$(1).sdc
VIEWS_SOURCE_SDC_shift = constraints/$(1)_shift.sdc
VIEWS_SLOW_age_channel = $(VIEWS_LIBS_slow)
VIEWS_SLOW_age_top = $(VIEWS_LIBS_slow) $(VIEWS_DIR)/lib/age_channel_slow.lib
VIEWS_BLOCKS_age_channel =
VIEWS_BLOCKS_age_top = $(VIEWS_DIR)/lef/age_channel.lef

# Every view, with the file that it is made or copied from
VIEWS_PAIRS = \
  gds/age_channel.gds=$(VIEWS_CHANNEL_DIR)/final.gds \
  gds/age_top.gds=$(VIEWS_TOP_GDS) \
  gds/age_flat.gds=$(VIEWS_FLAT_GDS) \
  lef/age_channel.lef=$(VIEWS_CHANNEL_ABSTRACT)/age_channel.lef \
  lef/age_top.lef=$(VIEWS_DB_age_top) \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
    lib/$(call views_name,age_channel,$(mode),$(corner)).lib=$(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(mode),$(corner)).lib \
    lib/$(call views_name,age_top,$(mode),$(corner)).lib=$(VIEWS_DB_age_top)) \
    spef/age_channel_$(corner).spef=$(VIEWS_DEF_age_channel) \
    spef/age_top_$(corner).spef=$(VIEWS_DEF_age_top)) \
  netlist/age_channel.v=$(VIEWS_CHANNEL_DIR)/final.v \
  netlist/age_top.v=$(VIEWS_TOP_DIR)/final.v \
  $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),\
    sdc/source/$(level)_$(mode).sdc=$(call VIEWS_SOURCE_SDC_$(mode),$(level)) \
    sdc/$(level)_$(mode).sdc=$(VIEWS_DEF_$(level))))
VIEWS_FILES = $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_DIR)/$(firstword $(subst =, ,$(pair))))

# Each Liberty view is compared with its routed level at every port, and these ports are listed with
# their paths. The view interpolates its tables between loads, which moved clock-to-output times by
# 0.7 ps at most, so 2 ps is the largest difference allowed.
VIEWS_PORTS_age_top = rx0_data[0] rx3_hdr[31] rx1_ctl_valid tx2_ready lnd0_wready lnd1_bvalid cq_ready rst_n \
  scan_in[0] lnd0_wdata[511] lnd1_awvalid cq_valid tx1_data[255] rx2_ready rx0_ctl_ready scan_out[7]
VIEWS_PORTS_age_channel = rx_data[0] rx_hdr[31] rx_ctl_valid tx_ready lnd_ready sb_in[0] rst_n scan_in[0] \
  tx_data[255] rx_ready lnd_data[0] sb_out[39] scan_out[7]
VIEWS_PORT_TOLERANCE = 2

# Figures that a view is known to miss go in VIEWS_PORT_KNOWN_LEVEL_MODE_CORNER as port:figure. The view
# writer leaves out paths through an arc between two outputs of one cell, such as a full adder's arc
# from CON to SN, so a view reads such a path better than the layout does. Release 1.2 lists its known
# figures in flow/s64_targets.mk; releases 1.0 and 1.1 have none.

# Comparisons of every level, mode and corner
VIEWS_COMPARED = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_WORK)/ports/$(level)_$(mode)_$(corner).txt)))

# Largest slack difference that the SDC check allows between the source and the resolved SDC, which the
# timer writes to a thousandth of a ps
VIEWS_SDC_TOLERANCE = 0.01

.PHONY: views views-spef scan-enable
views: $(VIEWS_DIR)/manifest.txt

# Copy a file that the flow already makes
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# Layouts, netlists, the partition's own views and the constraints by mode, as the flow leaves them
$(VIEWS_DIR)/gds/age_channel.gds: $(VIEWS_CHANNEL_DIR)/final.gds
	$(copy_view)
$(VIEWS_DIR)/gds/age_top.gds: $(VIEWS_TOP_GDS)
	$(copy_view)
$(VIEWS_DIR)/gds/age_flat.gds: $(VIEWS_FLAT_GDS)
	$(copy_view)
$(VIEWS_DIR)/netlist/age_channel.v: $(VIEWS_CHANNEL_DIR)/final.v
	$(copy_view)
$(VIEWS_DIR)/netlist/age_top.v: $(VIEWS_TOP_DIR)/final.v
	$(copy_view)
$(VIEWS_DIR)/lef/age_channel.lef: $(VIEWS_CHANNEL_ABSTRACT)/age_channel.lef
	$(copy_view)
$(VIEWS_DIR)/lib/age_channel_%.lib: $(VIEWS_CHANNEL_ABSTRACT)/age_channel_%.lib
	$(copy_view)
$(VIEWS_DIR)/sdc/source/%_func.sdc: constraints/%.sdc
	$(copy_view)
$(VIEWS_DIR)/sdc/source/%_shift.sdc: constraints/%_shift.sdc
	$(copy_view)

# Extract a level's wires from its final DEF as sign-off does: the kit's rules, with every cut layer
# given the via resistance of the kit's RC settings first. The kit has one set of rules, so the three
# corners' files are copies of one extraction.
define views_extract
	@mkdir -p $(@D)
	set -o pipefail; DEF_FILE=$< BLOCK_LEFS="$(1)" SPEF_FILE=$@.partial UNITS_LIB=$(firstword $(VIEWS_LIBS_slow)) \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -threads $(VIEWS_THREADS) -exit -no_splash flow/views/extract.tcl 2>&1 \
	  | tee $(2) | $(views_show)
	mv $@.partial $@
endef
$(VIEWS_SPEF_age_channel): $(VIEWS_DEF_age_channel) $(SET_RC_TCL) flow/views/extract.tcl
	$(call views_extract,,$(VIEWS_CHANNEL_ABSTRACT)/extract.log)
$(VIEWS_SPEF_age_top): $(VIEWS_DEF_age_top) $(VIEWS_BLOCKS_age_top) $(SET_RC_TCL) flow/views/extract.tcl
	$(call views_extract,$(VIEWS_BLOCKS_age_top),$(VIEWS_WORK)/extract_age_top.log)
$(VIEWS_DIR)/spef/age_channel_%.spef: $(VIEWS_SPEF_age_channel)
	$(copy_view)
$(VIEWS_DIR)/spef/age_top_%.spef: $(VIEWS_SPEF_age_top)
	$(copy_view)

# Compare each extraction with sign-off's of the same layout, net by net, in percent of each net's
# capacitance and resistance. A sign-off run older than the layout fails here.
VIEWS_SIGNOFF_age_channel ?= build/signoff/age_channel
VIEWS_SIGNOFF_age_top ?= build/signoff/age_top
VIEWS_SPEF_TOLERANCE = 0.1
define views_spef_check
$(VIEWS_WORK)/spef_$(1).txt: $(VIEWS_SPEF_$(1)) flow/views/compare_spef.tcl
	@mkdir -p $$(@D)
	@for corner in SS TT FF; do \
	  test $(VIEWS_SIGNOFF_$(1))/parasitics/$$$$corner.spef -nt $(VIEWS_DEF_$(1)) \
	    || { echo "views: $(VIEWS_SIGNOFF_$(1))/parasitics/$$$$corner.spef is missing or older than $(VIEWS_DEF_$(1))"; exit 1; }; \
	done
	set -o pipefail; tclsh flow/views/compare_spef.tcl $(VIEWS_SPEF_TOLERANCE) $(VIEWS_SPEF_$(1)) \
	  $(foreach corner,SS TT FF,$(VIEWS_SIGNOFF_$(1))/parasitics/$(corner).spef) | tee $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_spef_check,$(level))))
views-spef: $(VIEWS_LEVELS:%=$(VIEWS_WORK)/spef_%.txt)

# Drop the driving cells, because a view counts the clock port's driver into every arc
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),\
  $(eval $(VIEWS_SDC_$(level))_$(mode).sdc: $(call VIEWS_SOURCE_SDC_$(mode),$(level)))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(level))_$(mode).sdc)):
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Timing view of a level in one mode at one corner, a session each. The partition's go to its abstract
# folder, with the LEF from the slow functional session, and the top's are timed over the partition's
# view of the same mode and corner.
define views_timing
$(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(1),$(2)).lib \
  $(if $(filter func-slow,$(1)-$(2)),$(VIEWS_CHANNEL_ABSTRACT)/age_channel.lef) &: $(VIEWS_DB_age_channel) \
    $(VIEWS_SPEF_age_channel) $(VIEWS_SDC_age_channel)_$(1).sdc flow/views/timing_view.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	set -o pipefail; DESIGN=age_channel MODE=$(1) CORNER=$(2) LIBRARY=$(call views_name,age_channel,$(1),$(2)) \
	  LIBS="$(VIEWS_LIBS_$(2))" DB_FILE=$(VIEWS_DB_age_channel) SPEF_FILE=$(VIEWS_SPEF_age_channel) \
	  SDC_FILE=$(VIEWS_SDC_age_channel)_$(1).sdc LIB_FILE=$(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(1),$(2)).partial \
	  LEF_FILE=$(if $(filter func-slow,$(1)-$(2)),$(VIEWS_CHANNEL_ABSTRACT)/age_channel.partial.lef) \
	  NUM_CORES=$(VIEWS_THREADS) $(PNR) -exit flow/views/timing_view.tcl 2>&1 \
	  | tee $(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(1),$(2)).log | $$(views_show)
	$(if $(filter func-slow,$(1)-$(2)),mv $(VIEWS_CHANNEL_ABSTRACT)/age_channel.partial.lef $(VIEWS_CHANNEL_ABSTRACT)/age_channel.lef)
	mv $(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(1),$(2)).partial \
	  $(VIEWS_CHANNEL_ABSTRACT)/$(call views_name,age_channel,$(1),$(2)).lib

$(VIEWS_DIR)/lib/$(call views_name,age_top,$(1),$(2)).lib: $(VIEWS_DB_age_top) $(VIEWS_SPEF_age_top) \
    $(VIEWS_SDC_age_top)_$(1).sdc $(VIEWS_DIR)/lib/$(call views_name,age_channel,$(1),$(2)).lib flow/views/timing_view.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $$(@D) $(VIEWS_WORK)
	set -o pipefail; DESIGN=age_top MODE=$(1) CORNER=$(2) LIBRARY=$(call views_name,age_top,$(1),$(2)) \
	  LIBS="$(VIEWS_LIBS_$(2)) $(VIEWS_DIR)/lib/$(call views_name,age_channel,$(1),$(2)).lib" DB_FILE=$(VIEWS_DB_age_top) \
	  SPEF_FILE=$(VIEWS_SPEF_age_top) SDC_FILE=$(VIEWS_SDC_age_top)_$(1).sdc \
	  LIB_FILE=$(VIEWS_WORK)/$(call views_name,age_top,$(1),$(2)).lib NUM_CORES=$(VIEWS_THREADS) \
	  $(PNR) -exit flow/views/timing_view.tcl 2>&1 | tee $(VIEWS_WORK)/timing_view_$(1)_$(2).log | $$(views_show)
	mv $(VIEWS_WORK)/$(call views_name,age_top,$(1),$(2)).lib $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

# Top abstract: the L, with the notch and the strips from the notch pins to its edge left free, and the
# list of those pins
$(VIEWS_DIR)/lef/age_top.lef $(VIEWS_WORK)/notch_pins.tsv &: $(VIEWS_DB_age_top) flow/views/top_lef.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_WORK)
	set -o pipefail; DB_FILE=$< LEF_FILE=$(VIEWS_WORK)/age_top.lef PINS_FILE=$(VIEWS_WORK)/notch_pins.tsv \
	  MAX_ROUTING_LAYER=$(age_top.MAX_ROUTING_LAYER) $(PNR) -exit flow/views/top_lef.tcl 2>&1 | tee $(VIEWS_WORK)/top_lef.log \
	  | $(views_show)
	mv $(VIEWS_WORK)/age_top.lef $(VIEWS_DIR)/lef/age_top.lef

# Read the LEF back and check that every notch pin but the known ones is open to the notch's edge
$(VIEWS_WORK)/pin_access.txt: $(VIEWS_DIR)/lef/age_top.lef $(VIEWS_WORK)/notch_pins.tsv flow/views/closed_pins.txt \
    flow/views/pin_access.tcl
	set -o pipefail; tclsh flow/views/pin_access.tcl $(VIEWS_DIR)/lef/age_top.lef $(VIEWS_WORK)/notch_pins.tsv \
	  flow/views/closed_pins.txt | tee $@.partial | grep -v "^views: closed "
	mv $@.partial $@

# Port timing of a routed level in one mode at one corner, and of its view in a wrapper, with the
# partition inside the top timed by its view of the same mode and corner
define views_ports
$(VIEWS_WORK)/ports/$(1)_$(2)_$(3)_layout.tsv: $(VIEWS_DB_$(1)) $(VIEWS_SPEF_$(1)) $(VIEWS_SDC_$(1))_$(2).sdc \
    $(if $(filter age_top,$(1)),$(VIEWS_DIR)/lib/$(call views_name,age_channel,$(2),$(3)).lib) flow/views/port_timing.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $$(@D)
	set -o pipefail; SIDE=layout DESIGN=$(1) DB_FILE=$(VIEWS_DB_$(1)) SPEF_FILE=$(VIEWS_SPEF_$(1)) \
	  LIBS="$(VIEWS_LIBS_$(3)) $(if $(filter age_top,$(1)),$(VIEWS_DIR)/lib/$(call views_name,age_channel,$(2),$(3)).lib)" \
	  SDC_FILE=$(VIEWS_SDC_$(1))_$(2).sdc REPORT_PORTS="$(VIEWS_PORTS_$(1))" TSV_FILE=$$@ NUM_CORES=$(VIEWS_THREADS) \
	  $(PNR) -exit flow/views/port_timing.tcl 2>&1 | tee $$(@:.tsv=.log) | $$(views_show)
$(VIEWS_WORK)/ports/$(1)_$(2)_$(3)_view.tsv: $(VIEWS_DIR)/lib/$(call views_name,$(1),$(2),$(3)).lib \
    $(VIEWS_DIR)/netlist/$(1).v $(VIEWS_SDC_$(1))_$(2).sdc flow/views/port_timing.tcl
	@mkdir -p $$(@D)
	set -o pipefail; SIDE=view DESIGN=$(1) LIBS=$(VIEWS_DIR)/lib/$(call views_name,$(1),$(2),$(3)).lib \
	  NETLIST=$(VIEWS_DIR)/netlist/$(1).v SDC_FILE=$(VIEWS_SDC_$(1))_$(2).sdc REPORT_PORTS="$(VIEWS_PORTS_$(1))" \
	  TSV_FILE=$$@ sta -no_splash -threads $(VIEWS_THREADS) -exit flow/views/port_timing.tcl 2>&1 \
	  | tee $$(@:.tsv=.log) | $$(views_show)
$(VIEWS_WORK)/ports/$(1)_$(2)_$(3).txt: $(VIEWS_WORK)/ports/$(1)_$(2)_$(3)_layout.tsv \
    $(VIEWS_WORK)/ports/$(1)_$(2)_$(3)_view.tsv flow/views/compare.tcl
	set -o pipefail; REPORT_PORTS="$(VIEWS_PORTS_$(1))" KNOWN="$(VIEWS_PORT_KNOWN_$(1)_$(2)_$(3))" \
	  FIRST_SIDE="routed $(1) ($(2), $(3))" SECOND_SIDE="view" tclsh flow/views/compare.tcl $$(word 1,$$^) \
	  $$(word 2,$$^) $(VIEWS_PORT_TOLERANCE) | tee $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_ports,$(level),$(mode),$(corner))))))

# Resolved SDC of each level and mode: the source read on the routed DEF at the slow corner with the
# tree built, and written back, so that every port delay is a number against a named register. The
# open timer reads it as sign-off does, because the router's reading picked another reference register
# than sign-off's timer (0.05 ps apart on the partition).
define views_sdc
$(VIEWS_DIR)/sdc/$(1)_%.sdc: $(VIEWS_DIR)/sdc/source/$(1)_%.sdc $(VIEWS_DEF_$(1)) $(VIEWS_SPEF_$(1)) $(VIEWS_SLOW_$(1)) \
    $(VIEWS_BLOCKS_$(1)) flow/views/resolve_sdc.tcl
	@mkdir -p $$(@D) $(VIEWS_WORK)
	set -o pipefail; DEF_FILE=$(VIEWS_DEF_$(1)) SPEF_FILE=$(VIEWS_SPEF_$(1)) LIBS="$(VIEWS_SLOW_$(1))" \
	  BLOCK_LEFS="$(VIEWS_BLOCKS_$(1))" SDC_FILE=$$< OUT_FILE=$$@ openroad -threads $(VIEWS_THREADS) -exit -no_splash \
	  flow/views/resolve_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/resolve_$(1)_$$*.log | $(views_show)

# Port slacks under the source SDC, read on the DEF as sign-off reads it
$(VIEWS_WORK)/slack_$(1)_%_source.tsv: $(VIEWS_DIR)/sdc/source/$(1)_%.sdc $(VIEWS_DEF_$(1)) $(VIEWS_SPEF_$(1)) \
    $(VIEWS_SLOW_$(1)) $(VIEWS_BLOCKS_$(1)) flow/views/port_slack.tcl
	set -o pipefail; SIDE=source DESIGN=$(1) DEF_FILE=$(VIEWS_DEF_$(1)) SPEF_FILE=$(VIEWS_SPEF_$(1)) \
	  LIBS="$(VIEWS_SLOW_$(1))" BLOCK_LEFS="$(VIEWS_BLOCKS_$(1))" SDC_FILE=$$< REPORT_PORTS="$(VIEWS_PORTS_$(1))" \
	  TSV_FILE=$$@ openroad -threads $(VIEWS_THREADS) -exit -no_splash flow/views/port_slack.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/slack_$(1)_$$*_source.log | $(views_show)

# Port slacks under the resolved SDC, in the static timer from the netlist, with no file sourced
$(VIEWS_WORK)/slack_$(1)_%_resolved.tsv: $(VIEWS_DIR)/sdc/$(1)_%.sdc $(VIEWS_DIR)/netlist/$(1).v $(VIEWS_SPEF_$(1)) \
    $(VIEWS_SLOW_$(1)) flow/views/port_slack.tcl
	set -o pipefail; SIDE=resolved DESIGN=$(1) NETLIST=$(VIEWS_DIR)/netlist/$(1).v SPEF_FILE=$(VIEWS_SPEF_$(1)) \
	  LIBS="$(VIEWS_SLOW_$(1))" SDC_FILE=$$< REPORT_PORTS="$(VIEWS_PORTS_$(1))" TSV_FILE=$$@ \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit flow/views/port_slack.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/slack_$(1)_$$*_resolved.log | $(views_show)
$(VIEWS_WORK)/slack_$(1)_%.txt: $(VIEWS_WORK)/slack_$(1)_%_source.tsv $(VIEWS_WORK)/slack_$(1)_%_resolved.tsv flow/views/compare.tcl
	set -o pipefail; REPORT_PORTS="$(VIEWS_PORTS_$(1))" KNOWN="" FIRST_SIDE="source SDC" SECOND_SIDE="resolved SDC" \
	  tclsh flow/views/compare.tcl $$(word 1,$$^) $$(word 2,$$^) $(VIEWS_SDC_TOLERANCE) | tee $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_sdc,$(level))))
VIEWS_SDC_CHECKS = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/slack_$(level)_$(mode).txt))

# Keep each side's figures for a look after the run
.SECONDARY: $(foreach check,$(VIEWS_SDC_CHECKS),$(check:.txt=_source.tsv) $(check:.txt=_resolved.tsv)) \
  $(foreach check,$(VIEWS_COMPARED),$(check:.txt=_layout.tsv) $(check:.txt=_view.tsv))

# List every view with its checksum; a view that is missing or empty fails
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_COMPARED) $(VIEWS_WORK)/pin_access.txt $(VIEWS_SDC_CHECKS) \
    flow/views/manifest.tcl
	DATABASES="age_channel=$(VIEWS_DB_age_channel) age_top=$(VIEWS_DB_age_top)" \
	  tclsh flow/views/manifest.tcl $@ $(VIEWS_PAIRS)
	@for check in $(VIEWS_COMPARED); do grep -H "^views: largest" $$check; done

# Timing of a change of scan_en, flat across both levels on the routed layouts with the wires as sign-off
# extracts them, one corner a session, and the window in which scan_en may change in the shift mode
VIEWS_SCAN_ENABLE_CORNERS = slow fast
$(VIEWS_WORK)/scan_enable_%.tsv: $(VIEWS_TOP_DIR)/final.v $(VIEWS_CHANNEL_DIR)/final.v $(VIEWS_SPEF_age_top) \
    $(VIEWS_SPEF_age_channel) constraints/age_top_shift.sdc flow/views/scan_enable.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $(@D)
	set -o pipefail; CORNER=$* LIBS="$(VIEWS_LIBS_$*)" TOP_NETLIST=$(VIEWS_TOP_DIR)/final.v \
	  CHANNEL_NETLIST=$(VIEWS_CHANNEL_DIR)/final.v TOP_SPEF=$(VIEWS_SPEF_age_top) CHANNEL_SPEF=$(VIEWS_SPEF_age_channel) \
	  SDC_FILE=constraints/age_top_shift.sdc TSV_FILE=$@ NUM_CORES=$(VIEWS_THREADS) \
	  $(PNR) -exit flow/views/scan_enable.tcl 2>&1 | tee $(@:.tsv=.log) | $(views_show)
$(VIEWS_WORK)/scan_enable.rpt: $(VIEWS_SCAN_ENABLE_CORNERS:%=$(VIEWS_WORK)/scan_enable_%.tsv) flow/views/scan_enable_window.tcl
	set -o pipefail; tclsh flow/views/scan_enable_window.tcl $(filter %.tsv,$^) | tee $@.partial
	mv $@.partial $@
scan-enable: $(VIEWS_WORK)/scan_enable.rpt
