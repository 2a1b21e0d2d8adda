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
