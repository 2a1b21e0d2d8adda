# Release 1.1 sources

# Patches in the order they apply, the RTL first. A patch not yet written is left out.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(foreach part,rtl bench landing,$(wildcard eco/$(part).patch))
ECO_BASE := $(shell git ls-files rtl tb model 2>/dev/null)

.PHONY: eco-src

# Redo the copy when a patch has come or gone since it was made
ifneq ($(shell cat $(ECO_SRC)/applied 2>/dev/null),$(strip $(ECO_PATCHES)))
.PHONY: $(ECO_SRC)/applied
endif

eco-src: $(ECO_SRC)/applied

# Copy release 1.0's sources and apply each patch. A hunk that fails or needs fuzz stops the target.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@[ -n "$(ECO_PATCHES)" ] || echo "eco-src: no patch in eco/, the copy is release 1.0"
	printf '%s\n' $(ECO_PATCHES) > $@
