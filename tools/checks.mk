# Scan shift and reset checks in the simulator

FLOW_HOME ?= /opt/orfs/flow
SIM ?= poppy
CHECK_DIR ?= build/checks
CHECK_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_MEMORIES ?= $(sort $(wildcard rtl/macros/*.sv))
CHECK_RTL ?= $(call design_files,design.json)

# Netlists under check; each run takes a copy first, because the layout may rewrite them meanwhile
SCAN_CHANNEL_NETLISTS ?= build/pnr/age_channel/3_place.v build/pnr/age_channel/final.v
SCAN_TOP_DEF ?= build/pnr/age_top/3_place.def
SCAN_TOP_BLOCK ?= build/pnr/age_channel/3_place.v
SCAN_TOP_BLOCK_LEF ?= $(age_top.ABSTRACT_DIR)/age_channel.lef
RESET_SYNTH_NETLISTS ?= build/synth/age_channel/age_channel.v build/synth/age_top/age_top.v

.PHONY: scan-check scan-check-fault reset-check reset-check-fault check-cells

# Kit models in every flavour, with register outputs delayed so that zero-delay clock trees cannot race them
check-cells: $(CHECK_CELLS)
$(CHECK_CELLS): scripts/sim_cells.py
	mkdir -p $(@D)
	python3 scripts/sim_cells.py $(CHECK_KIT_MODELS) $@

# Simulate: $(1) run folder, $(2) testbench, $(3) sources and options; one shell line, so that a fault run can negate it
define check_sim
echo "simulation: $(2) in $(1)"; \
	  $(SIM) sim $(CHECK_CELLS) $(CHECK_MEMORIES) $(3) --top $(2) --build-threads 4 --cache $(1)/cache \
	  > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(scan|reset): [0-9]+ cycles|^(SCAN|RESET) (PASS|FAIL)' $(1)/sim.log; \
	  echo "simulation: $(2) exit $$status"; \
	  [ $$status -eq 0 ] && grep -qE '^(SCAN|RESET) PASS' $(1)/sim.log
endef

define newline


endef

# Copy a netlist, or fail on a missing one
define check_copy
	@test -f $(1) || { echo "check: $(1) is missing"; exit 1; }
	cp $(1) $(2)
endef

# Trace and shift every chain of one netlist: $(1) run, $(2) module, $(3) netlist, $(4) hardened partition
define scan_run
	@echo "scan check: $(1), $(2) from $(3)"
	rm -rf $(CHECK_DIR)/scan/$(1) && mkdir -p $(CHECK_DIR)/scan/$(1)
	$(if $(filter %.def,$(3)),$(call def_netlist,$(3),$(CHECK_DIR)/scan/$(1)),$(call check_copy,$(3),$(CHECK_DIR)/scan/$(1)/netlist.v))
	$(if $(4),$(call check_copy,$(4),$(CHECK_DIR)/scan/$(1)/block.v))
	set -o pipefail; python3 scripts/scan_chains.py $(CHECK_DIR)/scan/$(1)/netlist.v --top $(2) \
	  $(if $(4),--block age_channel=$(CHECK_DIR)/scan/$(1)/block.v) --plusargs $(CHECK_DIR)/scan/$(1)/chains.f \
	  | tee $(CHECK_DIR)/scan/$(1)/chains.log
	$(call check_sim,$(CHECK_DIR)/scan/$(1),scan_shift_tb,$(if $(4),$(CHECK_DIR)/scan/$(1)/block.v) \
	  $(CHECK_DIR)/scan/$(1)/netlist.v tests/scan/scan_shift_tb.sv -DSCAN_DUT=$(2) -f $(CHECK_DIR)/scan/$(1)/chains.f)
endef

# Write the top's placed netlist from its DEF, which the placement stage leaves: $(1) DEF, $(2) run folder
define def_netlist
	@test -f $(1) || { echo "check: $(1) is missing"; exit 1; }
	cp $(1) $(2)/placed.def
	set -o pipefail; DEF_FILE=$(2)/placed.def NETLIST_FILE=$(2)/netlist.v BLOCK_LEFS=$(SCAN_TOP_BLOCK_LEF) \
	  openroad -exit -no_splash scripts/def_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
endef

# Every chain of the partition's netlists, then of the top around the placed partition
scan-check: $(CHECK_CELLS)
	$(foreach netlist,$(SCAN_CHANNEL_NETLISTS),$(call scan_run,age_channel_$(basename $(notdir $(netlist))),age_channel,$(netlist),)$(newline))
	$(call scan_run,age_top_$(basename $(notdir $(SCAN_TOP_DEF))),age_top,$(SCAN_TOP_DEF),$(SCAN_TOP_BLOCK))
	@echo "scan check: PASS"

# The check must reject a chain with a flop held out of shift, and one that skips a flop
scan-check-fault: $(CHECK_CELLS)
	@echo "scan check on faults, from $(firstword $(SCAN_CHANNEL_NETLISTS))"
	rm -rf $(CHECK_DIR)/scan/fault && mkdir -p $(CHECK_DIR)/scan/fault/enable $(CHECK_DIR)/scan/fault/input
	$(call check_copy,$(firstword $(SCAN_CHANNEL_NETLISTS)),$(CHECK_DIR)/scan/fault/good.v)
	python3 scripts/scan_chains.py $(CHECK_DIR)/scan/fault/good.v --top age_channel --plusargs $(CHECK_DIR)/scan/fault/good.f
	python3 scripts/scan_chains.py $(CHECK_DIR)/scan/fault/good.v --top age_channel --break se \
	  --out $(CHECK_DIR)/scan/fault/enable/netlist.v
	python3 scripts/scan_chains.py $(CHECK_DIR)/scan/fault/good.v --top age_channel --break si \
	  --out $(CHECK_DIR)/scan/fault/input/netlist.v
	@echo "scan check on a flop with its scan enable tied low: the trace passes, the shift must fail"
	python3 scripts/scan_chains.py $(CHECK_DIR)/scan/fault/enable/netlist.v --top age_channel \
	  --plusargs $(CHECK_DIR)/scan/fault/enable/chains.f
	! { $(call check_sim,$(CHECK_DIR)/scan/fault/enable,scan_shift_tb,$(CHECK_DIR)/scan/fault/enable/netlist.v \
	  tests/scan/scan_shift_tb.sv -DSCAN_DUT=age_channel -f $(CHECK_DIR)/scan/fault/enable/chains.f); }
	@echo "scan check on a scan input that skips a flop: the trace and the shift must fail"
	! python3 scripts/scan_chains.py $(CHECK_DIR)/scan/fault/input/netlist.v --top age_channel
	! { $(call check_sim,$(CHECK_DIR)/scan/fault/input,scan_shift_tb,$(CHECK_DIR)/scan/fault/input/netlist.v \
	  tests/scan/scan_shift_tb.sv -DSCAN_DUT=age_channel -f $(CHECK_DIR)/scan/fault/good.f); }
	@echo "scan check on faults: every fault rejected"

# Reset and idle inputs from an unknown start, on the RTL, the synthesized and the placed netlists
reset-check: $(CHECK_CELLS)
	@echo "reset check: RTL"
	rm -rf $(CHECK_DIR)/reset/rtl && mkdir -p $(CHECK_DIR)/reset/rtl
	$(call check_sim,$(CHECK_DIR)/reset/rtl,reset_check_tb,$(CHECK_RTL) tests/reset/reset_check_tb.sv)
	@echo "reset check: synthesized netlists"
	rm -rf $(CHECK_DIR)/reset/synth && mkdir -p $(CHECK_DIR)/reset/synth
	$(foreach netlist,$(RESET_SYNTH_NETLISTS),$(call check_copy,$(netlist),$(CHECK_DIR)/reset/synth/$(notdir $(netlist)))$(newline))
	$(call check_sim,$(CHECK_DIR)/reset/synth,reset_check_tb,\
	  $(addprefix $(CHECK_DIR)/reset/synth/,$(notdir $(RESET_SYNTH_NETLISTS))) tests/reset/reset_check_tb.sv)
	@echo "reset check: placed netlists"
	rm -rf $(CHECK_DIR)/reset/place && mkdir -p $(CHECK_DIR)/reset/place
	$(call check_copy,$(SCAN_TOP_BLOCK),$(CHECK_DIR)/reset/place/block.v)
	$(call def_netlist,$(SCAN_TOP_DEF),$(CHECK_DIR)/reset/place)
	$(call check_sim,$(CHECK_DIR)/reset/place,reset_check_tb,\
	  $(CHECK_DIR)/reset/place/block.v $(CHECK_DIR)/reset/place/netlist.v tests/reset/reset_check_tb.sv)
	@echo "reset check: PASS"

# The check must reject an RTL copy whose completion valid has lost its reset
reset-check-fault: $(CHECK_CELLS)
	@echo "reset check on a fault: cq_valid without its reset"
	rm -rf $(CHECK_DIR)/reset/fault && mkdir -p $(CHECK_DIR)/reset/fault/rtl
	cp rtl/*.sv $(CHECK_DIR)/reset/fault/rtl/
	sed -i '/^ *cq_valid <= 1.b0;/d' $(CHECK_DIR)/reset/fault/rtl/age_completion.sv
	! cmp -s rtl/age_completion.sv $(CHECK_DIR)/reset/fault/rtl/age_completion.sv
	! { $(call check_sim,$(CHECK_DIR)/reset/fault,reset_check_tb,\
	  $(CHECK_RTL:rtl/%=$(CHECK_DIR)/reset/fault/rtl/%) tests/reset/reset_check_tb.sv); }
	@echo "reset check on a fault: rejected"
