# Release 1.1: per-plane frame counters, as an ECO on the released top
#
# The frozen 1.0 sources stay as they are. The patches in eco/counters/ are
# applied to a copy of them in the build folder, which the ECO's design file
# and sign-off configuration read.

COUNTERS_SOURCES := $(BUILD)/counters/src
COUNTERS_PATCHES := $(wildcard eco/counters/*.patch)

.PHONY: counters-sources
counters-sources:
	rm -rf $(COUNTERS_SOURCES)
	mkdir -p $(COUNTERS_SOURCES)
	cp -r rtl tb $(COUNTERS_SOURCES)/
	for file in $(COUNTERS_PATCHES); do patch -s -p1 -d $(COUNTERS_SOURCES) < $$file; done
