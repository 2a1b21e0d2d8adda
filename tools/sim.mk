# Testbench runs in the four-state simulator

FLOW_HOME ?= /opt/orfs/flow
SIM ?= poppy
SIM_DIR ?= build/tb/sim
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS ?= $(sort $(wildcard rtl/macros/*.sv))

# Print design.json's bench runs, one a line
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# List the sources: RTL, memory models, kit cells, then the bench
$(SIM_DIR)/files.f: design.json $(SIM_MODELS)
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["-Itb", "--timescale", "1ns/1ps"] + d["files"] + sys.argv[1:] + b["files"]))' \
	  $(SIM_MODELS) $(SIM_CELLS) > $@

# Run every bench run with the simulator's seed 1 and the functional clock
.PHONY: sim-bench
sim-bench: $(SIM_DIR)/files.f
	@$(bench_runs) | while read args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  $(SIM) sim -f $< --top age_tb --seed 1 --cache $(SIM_DIR)/cache --build-threads 4 \
	    $$args +period_ns=0.941 > $(SIM_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep '^BENCH ' $(SIM_DIR)/$$name.log | tail -n 1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done

# Release 1.1: the bench's runs of the two-slot credit token with the probes bound in, which must see
# every same-cycle case that the runs aim at
ECO_PROBE_DIR ?= build/eco/probe
ECO_PROBE_RUNS = +test=ring,merge@+seed=10 +test=framing,two_entry@+seed=8
.PHONY: eco-probe
eco-probe: build/eco/src/applied
	mkdir -p $(ECO_PROBE_DIR)
	python3 -c 'import json, sys; d = json.load(open("designs/age_top_eco.json")); b = d["bench"]; \
	  print("\n".join(["-Ibuild/eco/src/tb", "--timescale", "1ns/1ps"] + d["files"] + sys.argv[1:] + b["files"]))' \
	  $(SIM_MODELS:rtl/%=build/eco/src/rtl/%) $(SIM_CELLS) build/eco/src/tb/age_tb_probe.sv > $(ECO_PROBE_DIR)/files.f
	@for run in $(ECO_PROBE_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '@' ','); \
	  $(SIM) sim -f $(ECO_PROBE_DIR)/files.f --top age_tb --seed 1 --cache $(ECO_PROBE_DIR)/cache --build-threads 4 \
	    $$args +period_ns=0.941 > $(ECO_PROBE_DIR)/$$name.log 2>&1; status=$$?; \
	  grep '^PROBE' $(ECO_PROBE_DIR)/$$name.log; \
	  verdict=$$(grep '^BENCH ' $(ECO_PROBE_DIR)/$$name.log | tail -n 1); \
	  echo "$$name: exit $$status, $${verdict:-no verdict}"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^PROBE FAIL' $(ECO_PROBE_DIR)/$$name.log || exit 1; \
	done
	@echo "eco-probe: PASS"

# Workload power of the synthesized partition, at 32 slots (release 1.1) and 64 slots (release 1.2)
# The workload runs with u_ch0 as the netlist and the other channels as RTL. The kit's logic models
# serve every flavour under its own names. Its flops and clock gate need their timing checks, which
# the two-state build leaves out, so the flow's flop models and scripts/power_cells.sv stand in.
POWER_DIR ?= build/power
POWER_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_LOGIC := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(POWER_STDCELL)/asap7sc7p5t_$(group)_RVT_TT_*.v))
POWER_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench -o bench --x-initial unique --x-assign unique --trace-saif --trace-underscore

.PHONY: s64-power

s64-power: $(POWER_DIR)/eco/power.log $(POWER_DIR)/s64/power.log
	@for level in eco s64; do \
	  awk -v level=$$level '/^Macro/ {macro = $$5} /^Total/ && !total {total = $$5} \
	    END {printf "power: %s partition %.3f mW, logic %.3f mW, memories %.3f mW\n", level, total * 1e3, (total - macro) * 1e3, macro * 1e3}' \
	    $(POWER_DIR)/$$level/power.log; \
	done

# Simulate the workload on one netlist and report its power: level, netlist, source copy, design file
define power_level
$(POWER_DIR)/$(1)/power.log: $(2) $(3)/applied $(4) scripts/power_top.sv scripts/power_cells.sv scripts/power_estimate.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)/cells
	@echo "power: $(1), workload on $(2)"
	for flavour in R L SL; do for file in $(POWER_LOGIC); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$$flavour/g" $$$$file > $$(@D)/cells/$$$$flavour.$$$$(basename $$$$file); \
	done; done
	sed 's/^module age_channel(/module age_channel_gates(/' $(2) > $$(@D)/netlist.v
	sed 's/^  age_channel u_ch0 (/  age_channel_gates u_ch0 (/' $(3)/rtl/age_top.sv > $$(@D)/age_top.sv
	grep -q 'age_channel_gates u_ch0' $$(@D)/age_top.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join([sys.argv[2] if f.endswith("/age_top.sv") else f for f in d["files"]] + sys.argv[3:] + d["bench"]["files"]))' \
	  $(4) $$(@D)/age_top.sv $(3)/rtl/macros/*.sv $$(@D)/cells/*.v $(POWER_STDCELL)/dff.v \
	  scripts/power_cells.sv $$(@D)/netlist.v > $$(@D)/files.f
	echo scripts/power_top.sv >> $$(@D)/files.f
	$(SIM) verilate $(POWER_OPTIONS) -I$(3)/tb -I$(3)/model -I$(3)/rtl -f $$(@D)/files.f --top-module power_top \
	  --Mdir $$(@D)/obj > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
	$(MAKE) -s -C $$(@D)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 > $$(@D)/compile.log 2>&1 \
	  || { tail -20 $$(@D)/compile.log; exit 1; }
	$$(@D)/obj/bench +test=workload +seed=1 +period_ns=0.941 +saif=$$(@D)/workload.saif > $$(@D)/run.log 2>&1 \
	  || { tail -20 $$(@D)/run.log; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $$(@D)/run.log
	@grep -q '^BENCH PASS' $$(@D)/run.log && ! grep -q '^BENCH FAIL' $$(@D)/run.log
	FLOW_HOME=$(FLOW_HOME) POWER_NETLIST=$(2) POWER_SAIF=$$(@D)/workload.saif POWER_SCOPE=power_top/tb/dut/u_ch0 \
	  $(PNR) -exit scripts/power_estimate.tcl > $$@.partial 2>&1 || { tail -20 $$@.partial; exit 1; }
	@grep -A 3 '^Annotated' $$@.partial
	mv $$@.partial $$@
endef

$(eval $(call power_level,eco,$(ECO_SYNTH_DIR)/age_channel.v,$(ECO_SRC),designs/age_top_eco.json))
$(eval $(call power_level,s64,$(S64_CHANNEL_SYNTH_DIR)/age_channel.v,$(S64_SRC),designs/age_top_s64.json))
