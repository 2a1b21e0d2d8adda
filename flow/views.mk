# Hand-off views of both levels

VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEWS_CORNERS = slow typical fast
VIEWS_THREADS = 4
# Lines of a session's log that are shown as it runs. The kit's libraries draw one warning for each
# timing group from an output pin, which stays in the log.
VIEWS_SHOWN = ^(views:|worst slack|Error|\[ERROR|\[WARNING)
VIEWS_HIDDEN = STA-1212
views_show = grep --line-buffered -E "$(VIEWS_SHOWN)" | grep --line-buffered -v "$(VIEWS_HIDDEN)"
VIEWS_LIBS_slow = $(age_top.SLOW_LIBS)
VIEWS_LIBS_typical = $(age_top.TYPICAL_LIBS)
VIEWS_LIBS_fast = $(age_top.FAST_LIBS)

# Each level's routed layout, its wires and its slow corner, on which the SDC files are resolved
VIEWS_LEVELS = age_channel age_top
VIEWS_MODES = func shift
VIEWS_DEF_age_channel = $(CHANNEL_DIR)/final.def
VIEWS_DEF_age_top = $(TOP_DIR)/final.def
VIEWS_SPEF_age_channel = $(age_top.CHANNEL_SPEF)
VIEWS_SPEF_age_top = $(VIEWS_WORK)/age_top.spef
VIEWS_SLOW_age_channel = $(VIEWS_LIBS_slow)
VIEWS_SLOW_age_top = $(VIEWS_LIBS_slow) $(VIEWS_DIR)/lib/age_channel_slow.lib
VIEWS_BLOCKS_age_channel =
VIEWS_BLOCKS_age_top = $(VIEWS_DIR)/lef/age_channel.lef

# Every view, with the file that it is made or copied from
VIEWS_PAIRS = \
  gds/age_channel.gds=$(CHANNEL_DIR)/final.gds \
  gds/age_top.gds=$(TOP_DIR)/final.gds \
  gds/age_flat.gds=$(FLAT_DIR)/age_flat.gds \
  lef/age_channel.lef=$(TOP_ABSTRACT)/age_channel.lef \
  lef/age_top.lef=$(TOP_DIR)/final.odb \
  $(foreach corner,$(VIEWS_CORNERS),\
    lib/age_channel_$(corner).lib=$(TOP_ABSTRACT)/age_channel_$(corner).lib \
    lib/age_top_$(corner).lib=$(TOP_DIR)/final.odb \
    spef/age_channel_$(corner).spef=$(age_top.CHANNEL_SPEF) \
    spef/age_top_$(corner).spef=$(TOP_DIR)/final.def) \
  netlist/age_channel.v=$(CHANNEL_DIR)/final.v \
  netlist/age_top.v=$(TOP_DIR)/final.v \
  sdc/source/age_channel_func.sdc=constraints/age_channel.sdc \
  sdc/source/age_channel_shift.sdc=constraints/age_channel_shift.sdc \
  sdc/source/age_top_func.sdc=constraints/age_top.sdc \
  sdc/source/age_top_shift.sdc=constraints/age_top_shift.sdc \
  $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),sdc/$(level)_$(mode).sdc=$(VIEWS_DEF_$(level))))
VIEWS_FILES = $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_DIR)/$(firstword $(subst =, ,$(pair))))

# The top's slow view is compared with the routed top at every port, and these ports are listed with their
# paths. The view interpolates its tables between loads, which moved clock-to-output times by 0.7 ps at
# most, so 2 ps is the largest difference allowed.
VIEWS_PORTS = rx0_data[0] rx3_hdr[31] rx1_ctl_valid tx2_ready lnd0_wready lnd1_bvalid cq_ready rst_n scan_in[0] \
  lnd0_wdata[511] lnd1_awvalid cq_valid tx1_data[255] rx2_ready rx0_ctl_ready scan_out[7]
VIEWS_PORT_TOLERANCE = 2

# Figures that the view is known to miss, as port:figure. The view writer leaves out paths through an arc
# between two outputs of one cell; on the layout of 3169251 the worst setup path from cq_ready ran through
# the arc from CON to SN of a full adder, and the view read it 6.5 ps better. None is known on this layout.
VIEWS_PORT_KNOWN =

# Ports whose paths the SDC check prints, and the largest slack difference that it allows between the
# source and the resolved SDC, which the timer writes to a thousandth of a ps
VIEWS_NAMED_age_top = $(VIEWS_PORTS)
VIEWS_NAMED_age_channel = rx_data[0] rx_hdr[31] rx_ctl_valid tx_ready lnd_ready sb_in[0] rst_n scan_in[0] \
  tx_data[255] rx_ready lnd_data[0] sb_out[39] scan_out[7]
VIEWS_SDC_TOLERANCE = 0.01

.PHONY: views
views: $(VIEWS_DIR)/manifest.txt

# Copy a file that the flow already makes
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# Layouts, netlists, the partition's own views and the constraints by mode, as the flow leaves them
$(VIEWS_DIR)/gds/age_channel.gds: $(CHANNEL_DIR)/final.gds
	$(copy_view)
$(VIEWS_DIR)/gds/age_top.gds: $(TOP_DIR)/final.gds
	$(copy_view)
$(VIEWS_DIR)/gds/age_flat.gds: $(FLAT_DIR)/age_flat.gds
	$(copy_view)
$(VIEWS_DIR)/netlist/%.v: build/pnr/%/final.v
	$(copy_view)
$(VIEWS_DIR)/lef/age_channel.lef: $(TOP_ABSTRACT)/age_channel.lef
	$(copy_view)
$(VIEWS_DIR)/lib/age_channel_%.lib: $(TOP_ABSTRACT)/age_channel_%.lib
	$(copy_view)
$(VIEWS_DIR)/sdc/source/%_func.sdc: constraints/%.sdc
	$(copy_view)
$(VIEWS_DIR)/sdc/source/%_shift.sdc: constraints/%_shift.sdc
	$(copy_view)

# Extract the top's wires from its final DEF with the open extractor, as the partition's were extracted
# for its views, because the router's own extraction put clock-to-output times up to 18 ps off it (later
# at the landing outputs, earlier at the scan outputs). Sign-off's own extraction still reads more
# resistance than either.
# The kit has one set of rules, so the three corners' files are copies of one extraction.
$(VIEWS_WORK)/age_top.spef: $(TOP_DIR)/final.def $(VIEWS_DIR)/lef/age_channel.lef flow/views/extract.tcl
	@mkdir -p $(@D)
	set -o pipefail; DEF_FILE=$< BLOCK_LEFS=$(VIEWS_DIR)/lef/age_channel.lef SPEF_FILE=$(VIEWS_WORK)/age_top.partial.spef \
	  RCX_RULES=$(age_top.RCX_RULES) openroad -threads $(VIEWS_THREADS) -exit -no_splash flow/views/extract.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/extract_age_top.log | $(views_show)
	mv $(VIEWS_WORK)/age_top.partial.spef $@
$(VIEWS_DIR)/spef/age_top_%.spef: $(VIEWS_WORK)/age_top.spef
	$(copy_view)

# The partition's wires as its timing views read them, which its clock tree check writes; one older than
# the partition's final database fails here.
$(VIEWS_DIR)/spef/age_channel_%.spef: $(age_top.CHANNEL_SPEF) $(CHANNEL_DIR)/final.odb
	@test $< -nt $(CHANNEL_DIR)/final.odb || { echo "views: $< is older than $(CHANNEL_DIR)/final.odb"; exit 1; }
	$(copy_view)

# Drop the driving cells, because a view counts the clock port's driver into every arc
$(VIEWS_WORK)/age_top.sdc: constraints/age_top.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Top timing view, one corner a session, over the partition's view of the same corner
$(VIEWS_DIR)/lib/age_top_%.lib: $(TOP_DIR)/final.odb $(VIEWS_DIR)/spef/age_top_%.spef $(VIEWS_WORK)/age_top.sdc \
    $(VIEWS_DIR)/lib/age_channel_%.lib flow/views/timing_view.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $(@D)
	set -o pipefail; CORNER=$* LIBS="$(VIEWS_LIBS_$*) $(VIEWS_DIR)/lib/age_channel_$*.lib" DB_FILE=$(TOP_DIR)/final.odb \
	  SPEF_FILE=$(VIEWS_DIR)/spef/age_top_$*.spef SDC_FILE=$(VIEWS_WORK)/age_top.sdc LIB_FILE=$(VIEWS_WORK)/age_top_$*.lib \
	  NUM_CORES=$(VIEWS_THREADS) $(PNR) -exit flow/views/timing_view.tcl 2>&1 | tee $(VIEWS_WORK)/timing_view_$*.log \
	  | $(views_show)
	mv $(VIEWS_WORK)/age_top_$*.lib $@

# Top abstract: the L, with the notch and the strips from the notch pins to its edge left free, and the
# list of those pins
$(VIEWS_DIR)/lef/age_top.lef $(VIEWS_WORK)/notch_pins.tsv &: $(TOP_DIR)/final.odb flow/views/top_lef.tcl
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

# Port timing of the routed top at the slow corner, and of its slow view in a wrapper
$(VIEWS_WORK)/ports_layout.tsv: $(TOP_DIR)/final.odb $(VIEWS_DIR)/spef/age_top_slow.spef $(VIEWS_WORK)/age_top.sdc \
    $(VIEWS_DIR)/lib/age_channel_slow.lib flow/views/port_timing.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	set -o pipefail; SIDE=layout DESIGN=age_top LIBS="$(VIEWS_LIBS_slow) $(VIEWS_DIR)/lib/age_channel_slow.lib" DB_FILE=$(TOP_DIR)/final.odb \
	  SPEF_FILE=$(VIEWS_DIR)/spef/age_top_slow.spef SDC_FILE=$(VIEWS_WORK)/age_top.sdc REPORT_PORTS="$(VIEWS_PORTS)" TSV_FILE=$@ \
	  NUM_CORES=$(VIEWS_THREADS) $(PNR) -exit flow/views/port_timing.tcl 2>&1 | tee $(VIEWS_WORK)/ports_layout.log \
	  | $(views_show)
$(VIEWS_WORK)/ports_view.tsv: $(VIEWS_DIR)/lib/age_top_slow.lib $(VIEWS_DIR)/netlist/age_top.v $(VIEWS_WORK)/age_top.sdc \
    flow/views/port_timing.tcl
	set -o pipefail; SIDE=view DESIGN=age_top LIBS=$(VIEWS_DIR)/lib/age_top_slow.lib NETLIST=$(VIEWS_DIR)/netlist/age_top.v \
	  WORK_DIR=$(VIEWS_WORK) SDC_FILE=$(VIEWS_WORK)/age_top.sdc REPORT_PORTS="$(VIEWS_PORTS)" TSV_FILE=$@ \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit flow/views/port_timing.tcl 2>&1 | tee $(VIEWS_WORK)/ports_view.log \
	  | $(views_show)
$(VIEWS_WORK)/ports.txt: $(VIEWS_WORK)/ports_layout.tsv $(VIEWS_WORK)/ports_view.tsv flow/views/compare.tcl
	set -o pipefail; REPORT_PORTS="$(VIEWS_PORTS)" KNOWN="$(VIEWS_PORT_KNOWN)" FIRST_SIDE="routed top" SECOND_SIDE="view" \
	  tclsh flow/views/compare.tcl $(VIEWS_WORK)/ports_layout.tsv $(VIEWS_WORK)/ports_view.tsv $(VIEWS_PORT_TOLERANCE) | tee $@.partial
	mv $@.partial $@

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
	  LIBS="$(VIEWS_SLOW_$(1))" BLOCK_LEFS="$(VIEWS_BLOCKS_$(1))" SDC_FILE=$$< REPORT_PORTS="$(VIEWS_NAMED_$(1))" \
	  TSV_FILE=$$@ openroad -threads $(VIEWS_THREADS) -exit -no_splash flow/views/port_slack.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/slack_$(1)_$$*_source.log | $(views_show)

# Port slacks under the resolved SDC, in the static timer from the netlist, with no file sourced
$(VIEWS_WORK)/slack_$(1)_%_resolved.tsv: $(VIEWS_DIR)/sdc/$(1)_%.sdc $(VIEWS_DIR)/netlist/$(1).v $(VIEWS_SPEF_$(1)) \
    $(VIEWS_SLOW_$(1)) flow/views/port_slack.tcl
	set -o pipefail; SIDE=resolved DESIGN=$(1) NETLIST=$(VIEWS_DIR)/netlist/$(1).v SPEF_FILE=$(VIEWS_SPEF_$(1)) \
	  LIBS="$(VIEWS_SLOW_$(1))" SDC_FILE=$$< REPORT_PORTS="$(VIEWS_NAMED_$(1))" TSV_FILE=$$@ \
	  sta -no_splash -threads $(VIEWS_THREADS) -exit flow/views/port_slack.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/slack_$(1)_$$*_resolved.log | $(views_show)
$(VIEWS_WORK)/slack_$(1)_%.txt: $(VIEWS_WORK)/slack_$(1)_%_source.tsv $(VIEWS_WORK)/slack_$(1)_%_resolved.tsv flow/views/compare.tcl
	set -o pipefail; REPORT_PORTS="$(VIEWS_NAMED_$(1))" KNOWN="" FIRST_SIDE="source SDC" SECOND_SIDE="resolved SDC" \
	  tclsh flow/views/compare.tcl $$(word 1,$$^) $$(word 2,$$^) $(VIEWS_SDC_TOLERANCE) | tee $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_sdc,$(level))))
VIEWS_SDC_CHECKS = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/slack_$(level)_$(mode).txt))

# Keep each side's slacks for a look after the run
.SECONDARY: $(foreach check,$(VIEWS_SDC_CHECKS),$(check:.txt=_source.tsv) $(check:.txt=_resolved.tsv))

# List every view with its checksum; a view that is missing or empty fails
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_WORK)/ports.txt $(VIEWS_WORK)/pin_access.txt $(VIEWS_SDC_CHECKS) \
    flow/views/manifest.tcl
	DATABASES="age_channel=$(CHANNEL_DIR)/final.odb age_top=$(TOP_DIR)/final.odb" \
	  tclsh flow/views/manifest.tcl $@ $(VIEWS_PAIRS)
