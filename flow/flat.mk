# Flat timing across both levels

FLAT_TIMING_DIR ?= build/flat
FLAT_TIMING_INPUTS = $(FLAT_TIMING_DIR)/inputs
FLAT_TIMING_THREADS ?= 1
FLAT_TIMING_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_TIMING_CHECKS_SS = setup hold
FLAT_TIMING_CHECKS_FF = hold
FLAT_TIMING_LIBS_SS = $(age_top.SLOW_LIBS)
FLAT_TIMING_LIBS_FF = $(age_top.FAST_LIBS)
FLAT_TIMING_SDC_func ?= constraints/age_top.sdc
FLAT_TIMING_SDC_shift ?= constraints/age_top_shift.sdc
FLAT_TIMING_CHANNEL_SDC_func ?= constraints/age_channel.sdc
FLAT_TIMING_CHANNEL_SDC_shift ?= constraints/age_channel_shift.sdc

# Take a level's netlist and SPEF from its sign-off run when that run is newer than the routed layout,
# else from the flow's own extraction. Set FLAT_TIMING_TOP_FROM=signoff to time the layout of the last
# sign-off run although the routed layout has changed since.
flat_timing_fresh = $(shell test -f $(1)/parasitics/SS.spef -a -f $(1)/parasitics/FF.spef -a $(1)/layout/final.v -nt $(2)/final.def && echo yes)
ifndef FLAT_TIMING_TOP_FROM
FLAT_TIMING_TOP_FROM := $(if $(call flat_timing_fresh,build/signoff/age_top,build/pnr/age_top),signoff,flow)
endif
ifndef FLAT_TIMING_CHANNEL_FROM
FLAT_TIMING_CHANNEL_FROM := $(if $(call flat_timing_fresh,build/signoff/age_channel,build/pnr/age_channel),signoff,flow)
endif
flat_timing_netlist = $(if $(filter signoff,$(FLAT_TIMING_$(2)_FROM)),build/signoff/$(1)/layout/final.v,build/pnr/$(1)/final.v)
flat_timing_spef = $(if $(filter signoff,$(FLAT_TIMING_$(2)_FROM)),build/signoff/$(1)/parasitics/$(3).spef,build/pnr/$(1)/final.spef)
FLAT_TIMING_TOP_NETLIST ?= $(call flat_timing_netlist,age_top,TOP)
FLAT_TIMING_CHANNEL_NETLIST ?= $(call flat_timing_netlist,age_channel,CHANNEL)
FLAT_TIMING_TOP_SPEF_SS ?= $(call flat_timing_spef,age_top,TOP,SS)
FLAT_TIMING_TOP_SPEF_FF ?= $(call flat_timing_spef,age_top,TOP,FF)
FLAT_TIMING_CHANNEL_SPEF_SS ?= $(call flat_timing_spef,age_channel,CHANNEL,SS)
FLAT_TIMING_CHANNEL_SPEF_FF ?= $(call flat_timing_spef,age_channel,CHANNEL,FF)

.PHONY: flat-timing flat-inputs $(FLAT_TIMING_SESSIONS:%=flat-%)

# Copy the inputs first, because either level may be rebuilt while the sessions run, and the script,
# which the timer reads as it goes
flat-inputs:
	rm -rf $(FLAT_TIMING_INPUTS) $(FLAT_TIMING_DIR)/reports $(FLAT_TIMING_SESSIONS:%=$(FLAT_TIMING_DIR)/%.*)
	mkdir -p $(FLAT_TIMING_INPUTS)
	@echo "flat: top from $(FLAT_TIMING_TOP_FROM), partition from $(FLAT_TIMING_CHANNEL_FROM)"
	@set -e; for pair in age_top.v=$(FLAT_TIMING_TOP_NETLIST) age_channel.v=$(FLAT_TIMING_CHANNEL_NETLIST) \
	    age_top_SS.spef=$(FLAT_TIMING_TOP_SPEF_SS) age_top_FF.spef=$(FLAT_TIMING_TOP_SPEF_FF) \
	    age_channel_SS.spef=$(FLAT_TIMING_CHANNEL_SPEF_SS) age_channel_FF.spef=$(FLAT_TIMING_CHANNEL_SPEF_FF) \
	    func.sdc=$(FLAT_TIMING_SDC_func) shift.sdc=$(FLAT_TIMING_SDC_shift) \
	    channel_func.sdc=$(FLAT_TIMING_CHANNEL_SDC_func) channel_shift.sdc=$(FLAT_TIMING_CHANNEL_SDC_shift) \
	    flat_timing.tcl=scripts/flat_timing.tcl; do \
	  source=$${pair#*=}; \
	  test -s $$source || { echo "flat: missing input $$source"; exit 1; }; \
	  cp $$source $(FLAT_TIMING_INPUTS)/$${pair%%=*}; \
	  echo "$${pair%%=*} $$source $$(date -r $$source '+%F %T') $$(stat -c %s $$source)" >> $(FLAT_TIMING_INPUTS)/manifest.txt; \
	done
	@cat $(FLAT_TIMING_INPUTS)/manifest.txt

# Run one mode at one corner in a session of its own; the verdict is collected below
$(FLAT_TIMING_SESSIONS:%=flat-%): flat-%: flat-inputs
	@test -n "$(FLAT_TIMING_LIBS_$(lastword $(subst _, ,$*)))" || { echo "flat: no libraries, include the top's settings first"; exit 1; }
	@echo "flat: session $*"
	@CORNER=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) \
	  CHECKS="$(FLAT_TIMING_CHECKS_$(lastword $(subst _, ,$*)))" LIBS="$(FLAT_TIMING_LIBS_$(lastword $(subst _, ,$*)))" \
	  TOP_NETLIST=$(FLAT_TIMING_INPUTS)/age_top.v CHANNEL_NETLIST=$(FLAT_TIMING_INPUTS)/age_channel.v \
	  TOP_SPEF=$(FLAT_TIMING_INPUTS)/age_top_$(lastword $(subst _, ,$*)).spef \
	  CHANNEL_SPEF=$(FLAT_TIMING_INPUTS)/age_channel_$(lastword $(subst _, ,$*)).spef \
	  SDC_FILE=$(FLAT_TIMING_INPUTS)/$(firstword $(subst _, ,$*)).sdc \
	  CHANNEL_SDC_FILE=$(FLAT_TIMING_INPUTS)/channel_$(firstword $(subst _, ,$*)).sdc REPORT_DIR=$(FLAT_TIMING_DIR)/reports \
	  sta -no_splash -threads $(FLAT_TIMING_THREADS) -exit $(FLAT_TIMING_INPUTS)/flat_timing.tcl 2>&1 \
	  | tee $(FLAT_TIMING_DIR)/$*.log | grep --line-buffered -E '^(flat:|Error)'; \
	  echo $${PIPESTATUS[0]} > $(FLAT_TIMING_DIR)/$*.rc

# Fail on any session that failed, stopped or left no verdict
flat-timing: $(FLAT_TIMING_SESSIONS:%=flat-%)
	@failed=0; for session in $(FLAT_TIMING_SESSIONS); do \
	  if [ "$$(cat $(FLAT_TIMING_DIR)/$$session.rc 2>/dev/null)" = 0 ] && grep -q "^flat: $$session PASS" $(FLAT_TIMING_DIR)/$$session.log; then \
	    echo "flat: $$session PASS"; \
	  else \
	    echo "flat: $$session FAIL, see $(FLAT_TIMING_DIR)/$$session.log"; \
	    grep -E "^(flat: $$session FAIL|Error)" $(FLAT_TIMING_DIR)/$$session.log; \
	    failed=1; \
	  fi; \
	done; \
	cat $(FLAT_TIMING_DIR)/reports/summary_*.tsv 2>/dev/null | sort -u | column -t -s "$$(printf '\t')" | cut -c1-150; \
	exit $$failed
