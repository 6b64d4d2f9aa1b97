# Release 2.1: the version cells, as a patch on the sources of release 1.1
#
# The copy in the build folder takes the counters' patches first and then
# those of eco/version/, so that 1.0, 1.1 and 2.0 still build from their own
# sources. The 2.1 design file and the top of 2.1 read it.

SPARE_SOURCES := $(BUILD)/spare/src
SPARE_PATCHES := $(wildcard eco/counters/*.patch) $(wildcard eco/version/*.patch)

.PHONY: spare-sources
# As for the counters, the new copy replaces the old one only when its
# content differs, because other steps may read it meanwhile.
spare-sources:
	@mkdir -p $(dir $(SPARE_SOURCES))
	@new=$$(mktemp -d $(SPARE_SOURCES).XXXXXX) && cp -r rtl tb $$new/ \
	  && for file in $(SPARE_PATCHES); do patch -s -p1 -d $$new < $$file || { rm -rf $$new; exit 1; }; done \
	  && if diff -r -q $$new $(SPARE_SOURCES) > /dev/null 2>&1; then rm -rf $$new; \
	  else rm -rf $(SPARE_SOURCES) && mv $$new $(SPARE_SOURCES) && echo "spare: patched sources in $(SPARE_SOURCES)"; fi
