# ---------------------------------------------------------------------------
# Makefile : build targets of every level
# ---------------------------------------------------------------------------

SHELL := /bin/bash
BUILD := $(CURDIR)/build

include tools/tools.mk
include tools/equiv.mk

# ---------------------------------------------------------------------------
# Content checksums
# ---------------------------------------------------------------------------

# A stage depends on the checksum file of its inputs, which is rewritten
# only when their content changes, so a touched but equal file reruns nothing.
# $(call update_sum,FILES)
define update_sum
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

CLEAN_DIRS :=

include $(sort $(wildcard flow/*/level.mk))
include $(sort $(wildcard flow/*/equiv.mk))

.PHONY: FORCE clean
FORCE:

clean:
	rm -rf $(CLEAN_DIRS)
