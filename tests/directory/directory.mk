# LEAF DIRECTORY CASES
include tools/tools.mk

DIRECTORY_DIR = tests/directory
DIRECTORY_BUILD ?= build/directory
DIRECTORY_LANES = 1 3
DIRECTORY_CASES = invalidate invalidate_new_leaf core_reset random
DIRECTORY_SEED ?= 1
DIRECTORY_PHASES ?= 150
DIRECTORY_TIME_LIMIT = 600

.PHONY: directory-cases

# The package fixes LANES, so each lane count runs on its own copy of it.
$(DIRECTORY_BUILD)/lanes%/files.f: rtl/isect_pkg.sv $(DIRECTORY_DIR)/directory.f
	mkdir -p $(@D)
	sed 's/^\( *localparam int LANES = \)[0-9]*;/\1$*;/' rtl/isect_pkg.sv > $(@D)/isect_pkg.sv
	grep -q '^ *localparam int LANES = $*;' $(@D)/isect_pkg.sv
	{ echo $(@D)/isect_pkg.sv; cat $(DIRECTORY_DIR)/directory.f; } > $@

# Every case runs from power-up, and passes only if the simulator exits 0 and the bench reaches its last line.
directory-cases: $(foreach lanes,$(DIRECTORY_LANES),$(DIRECTORY_BUILD)/lanes$(lanes)/files.f)
	@passed=0; failed=0; \
	for lanes in $(DIRECTORY_LANES); do \
	  for case in $(DIRECTORY_CASES); do \
	    log=$(DIRECTORY_BUILD)/lanes$$lanes/$$case.log; \
	    if timeout $(DIRECTORY_TIME_LIMIT) \
	        $(call SIM_RTL,$(DIRECTORY_BUILD)/lanes$$lanes/files.f,directory_tb,$(DIRECTORY_BUILD)/lanes$$lanes/cache) \
	        +case=$$case +seed=$(DIRECTORY_SEED) +phases=$(DIRECTORY_PHASES) > $$log 2>&1 \
	        && grep -q '^END case' $$log; then \
	      echo "PASS  $$(grep '^END case' $$log)"; \
	      passed=$$((passed + 1)); \
	    else \
	      echo "FAIL  case $$case, LANES $$lanes ($$log):"; \
	      grep -m 4 -A 1 -i 'error\|fatal' $$log | sed 's/^/      /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
