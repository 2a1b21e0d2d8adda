# Synthesis and equivalence targets

FLOW_HOME ?= /opt/orfs/flow

# Programs that the flow's stages call
PNR ?= laypnr
SIM ?= poppy

# The router's tree builder spends skew on timing unless this option bounds it
age_channel.CTS_ARGS = -max_skew $(age_channel.CTS_MAX_SKEW)
age_top.CTS_ARGS = -max_skew $(age_top.CTS_MAX_SKEW)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STEP_SLOTS ?= 32
SYNTH_THREADS := 4

# Sources as the design files list them; the memory models stay out
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CHANNEL_RTL ?= $(call design_files,designs/age_channel.json)
TOP_RTL ?= $(call design_files,design.json)

# Slow corner as synthesis reads it
SYNTH_LIBS := $(foreach group,AO OA SIMPLE INVBUF,$(foreach flavour,RVT LVT SLVT,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))) \
  $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach memory,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x64,$(NLDM)/$(memory).lib)

CHANNEL_SYNTH_DIR ?= build/synth/age_channel
TOP_SYNTH_DIR ?= build/synth/age_top

.PHONY: synth synth-channel synth-top eq-channel

synth: synth-channel synth-top

synth-channel: $(CHANNEL_SYNTH_DIR)/age_channel.v
synth-top: $(TOP_SYNTH_DIR)/age_top.v

# Synthesize the partition with its memories as black boxes
$(CHANNEL_SYNTH_DIR)/age_channel.v: tools/synth.tcl constraints/age_channel.sdc $(CHANNEL_RTL)
	@mkdir -p $(@D)
	@echo "synthesis: age_channel, STEP_SLOTS=$(STEP_SLOTS), into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_channel $(@D) constraints/age_channel.sdc \
	  $(STEP_SLOTS) $(CHANNEL_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

# Synthesize the top with the partition as a black box
$(TOP_SYNTH_DIR)/age_top.v: tools/synth.tcl constraints/age_top.sdc $(TOP_RTL)
	@mkdir -p $(@D)
	@echo "synthesis: age_top, into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_top $(@D) constraints/age_top.sdc \
	  $(STEP_SLOTS) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

# Synthesize the patched partition of release 1.1 with the same script and settings
ECO_SRC ?= build/eco/src
ECO_SYNTH_DIR ?= build/eco/synth/age_channel
ECO_CHANNEL_RTL = $(call design_files,designs/age_channel_eco.json)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/age_channel.v

$(ECO_SYNTH_DIR)/age_channel.v: tools/synth.tcl constraints/age_channel.sdc designs/age_channel_eco.json $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo "synthesis: age_channel of release 1.1, STEP_SLOTS=$(STEP_SLOTS), into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_channel $(@D) constraints/age_channel.sdc \
	  $(STEP_SLOTS) $(ECO_CHANNEL_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

# Synthesize release 1.1's top from the patched sources, with the partition as a black box, since the
# top is laid out afresh around the changed partition
ECO_TOP_SYNTH_DIR ?= build/eco/synth/age_top
ECO_TOP_RTL = $(call design_files,designs/age_top_eco.json)

.PHONY: eco-synth-top

eco-synth-top: $(ECO_TOP_SYNTH_DIR)/age_top.v

$(ECO_TOP_SYNTH_DIR)/age_top.v: tools/synth.tcl constraints/age_top.sdc designs/age_top_eco.json $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo "synthesis: age_top of release 1.1, into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_top $(@D) constraints/age_top.sdc \
	  $(STEP_SLOTS) $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

# Synthesize the derivative with 64 step slots from its own source copy, the partition alone and
# the top around it as a black box
S64_CHANNEL_SYNTH_DIR ?= build/s64/synth/age_channel
S64_TOP_SYNTH_DIR ?= build/s64/synth/age_top
S64_CHANNEL_RTL = $(call design_files,designs/age_channel_s64.json)
S64_TOP_RTL = $(call design_files,designs/age_top_s64.json)

.PHONY: s64-synth s64-synth-top

s64-synth: $(S64_CHANNEL_SYNTH_DIR)/age_channel.v
s64-synth-top: $(S64_TOP_SYNTH_DIR)/age_top.v

$(S64_CHANNEL_SYNTH_DIR)/age_channel.v: tools/synth.tcl constraints/age_channel.sdc designs/age_channel_s64.json $(S64_SRC)/applied
	@mkdir -p $(@D)
	@echo "synthesis: age_channel of release 1.2, STEP_SLOTS=64, into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_channel $(@D) constraints/age_channel.sdc \
	  64 $(S64_CHANNEL_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

$(S64_TOP_SYNTH_DIR)/age_top.v: tools/synth.tcl constraints/age_top.sdc designs/age_top_s64.json $(S64_SRC)/applied
	@mkdir -p $(@D)
	@echo "synthesis: age_top of release 1.2, into $(@D)"
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl age_top $(@D) constraints/age_top.sdc \
	  64 $(S64_TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/results.txt

# Equivalence of a partition netlist, synthesized or placed, with its source
EQ_NETLIST ?= $(CHANNEL_SYNTH_DIR)/age_channel.v
EQ_HINTS ?= $(CHANNEL_SYNTH_DIR)/stages
EQ_DIR ?= build/fe/eq/age_channel
EQ_WALL ?= 3600
EQ_GOLDEN_X ?= free
EQ_IGNORED ?= TAPCELL_ASAP7_75t_R
comma := ,
space := $(subst ,, )

# The layout may swap flops to other flavours, and taps have no function
EQ_LIBS := $(SYNTH_LIBS) $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

eq-channel: $(EQ_NETLIST)
	@echo "equivalence: $(EQ_NETLIST) against the source, in $(EQ_DIR)"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top age_channel $(SYNTH_LIBS:%=--lib %) -G STEP_SLOTS=$(STEP_SLOTS) --remove-port scan_out \
	  --threads $(SYNTH_THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(CHANNEL_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_scan_out.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v age_channel
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS:%='%')))|" \
	  -e "s|@GOLDEN_X@|$(EQ_GOLDEN_X)|" -e "s|@WALL@|$(EQ_WALL)|" \
	  -e "s|@IGNORED@|$(if $(strip $(EQ_IGNORED)),ignored_cells: [$(subst $(space),$(comma) ,$(strip $(EQ_IGNORED)))],)|" \
	  tools/eq_channel.yaml.in > $(EQ_DIR)/job.yaml
	@awk '{print $$1}' $(EQ_DIR)/in/findings.txt | sort | uniq -c | sed 's/^/findings: /'
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml; status=$$?; \
	  echo "equivalence: eqcheck exit $$status (only 0 passes)"; exit $$status

# The router's hold repair also pads every end that meets hold narrowly, which took over 600
# buffers in one round of the functional ECO, and its setup repair may place a crowded die again
age_channel_eco.HOLD_REPAIR_ARGS = -hold_missed_only
age_channel_eco.SETUP_REPAIR_ARGS = -skip_placing_again
# Messages with which the router's incremental global route tells of overflow it leaves
age_channel_eco.OVERFLOW_MESSAGES = GRT-1288 GRT-9012 GRT-0232
