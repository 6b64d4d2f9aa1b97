# Release 1.1: per-plane frame counters, as an ECO on the released top
#
# The frozen 1.0 sources stay as they are. The patches in eco/counters/ are
# applied to a copy of them in the build folder, which the ECO's design file
# and sign-off configuration read.

COUNTERS_SOURCES := $(BUILD)/counters/src
COUNTERS_PATCHES := $(wildcard eco/counters/*.patch)

.PHONY: counters-sources
# The copy is made beside the old one and replaces it only when its content
# differs, because sign-off of the top reads it while other steps run this.
counters-sources:
	@mkdir -p $(dir $(COUNTERS_SOURCES))
	@new=$$(mktemp -d $(COUNTERS_SOURCES).XXXXXX) && cp -r rtl tb $$new/ \
	  && for file in $(COUNTERS_PATCHES); do patch -s -p1 -d $$new < $$file || { rm -rf $$new; exit 1; }; done \
	  && if diff -r -q $$new $(COUNTERS_SOURCES) > /dev/null 2>&1; then rm -rf $$new; \
	  else rm -rf $(COUNTERS_SOURCES) && mv $$new $(COUNTERS_SOURCES) && echo "counters: patched sources in $(COUNTERS_SOURCES)"; fi
