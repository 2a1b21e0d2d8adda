# Top level targets that sign-off doesn't measure: hold buffer area and SLVT share of the top's own cells

TOP_TARGETS = hold_buffers slvt
$(TOP_TARGETS:%=$(TOP_DIR)/check_%.log): $(TOP_DIR)/check_%.log: $(TOP_DIR)/final.def scripts/check_%.tcl
	set -o pipefail; openroad -exit -no_splash scripts/check_$*.tcl 2>&1 | tee $@.partial
	mv $@.partial $@
$(TOP_TARGETS:%=$(TOP_DIR)/check_%.log): export DEF_FILE = $(TOP_DIR)/final.def
$(TOP_TARGETS:%=$(TOP_DIR)/check_%.log): export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(TOP_ABSTRACT)/age_channel.lef
$(TOP_TARGETS:%=$(TOP_DIR)/check_%.log): export HOLD_BUFFER_NAMES = hold*

.PHONY: age_top_targets
age_top_targets: $(TOP_TARGETS:%=$(TOP_DIR)/check_%.log)
