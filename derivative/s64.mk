# Release 1.2 sources: the derivative with 64 step slots

# Release 1.1's patches first, then the derivative's own, one patch for its RTL, bench and model
S64_DIR := build/s64
S64_SRC := $(S64_DIR)/src
S64_PATCHES := eco/rtl.patch eco/bench.patch eco/landing.patch derivative/s64.patch

.PHONY: s64-src

# Redo the copy when a patch has come or gone since it was made
ifneq ($(shell cat $(S64_SRC)/applied 2>/dev/null),$(strip $(S64_PATCHES)))
.PHONY: $(S64_SRC)/applied
endif

s64-src: $(S64_SRC)/applied

# Copy release 1.0's sources and apply each patch. A hunk that fails or needs fuzz stops the target.
$(S64_SRC)/applied: $(S64_PATCHES) $(ECO_BASE) derivative/s64.mk
	rm -rf $(S64_SRC)
	mkdir -p $(S64_SRC)
	cp -a rtl tb model $(S64_SRC)/
	@for patch in $(S64_PATCHES); do \
	  echo "s64-src: applying $$patch"; \
	  patch -p1 -d $(S64_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	printf '%s\n' $(S64_PATCHES) > $@
