# Release 2.1: the version cells, as a patch on the sources of release 1.1
#
# The copy in the build folder takes the counters' patches first and then
# those of eco/version/, so that 1.0, 1.1 and 2.0 still build from their own
# sources. The 2.1 design file and the top of 2.1 read it.

SPARE_SOURCES := $(BUILD)/spare/src
SPARE_PATCHES := $(wildcard eco/counters/*.patch) $(wildcard eco/version/*.patch)

.PHONY: spare-sources
spare-sources:
	$(call patched_copy,$(SPARE_SOURCES),$(SPARE_PATCHES),spare)
