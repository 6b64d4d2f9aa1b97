# Release 1.1: per-plane frame counters, as an ECO on the released top
#
# The frozen 1.0 sources stay as they are. The patches in eco/counters/ are
# applied to a copy of them in the build folder, which the ECO's design file
# and sign-off configuration read.

COUNTERS_SOURCES := $(BUILD)/counters/src
COUNTERS_PATCHES := $(wildcard eco/counters/*.patch)

# A copy of rtl/ and tb/ with patches applied in order: $(1) the copy's
# folder, $(2) the patches, $(3) the name that it reports. The copy is made
# beside the old one and replaces it only when its content differs, because
# sign-off of the top reads it while other steps run this.
define patched_copy
	@mkdir -p $(dir $(1))
	@new=$$(mktemp -d $(1).XXXXXX) && cp -r rtl tb $$new/ \
	  && for file in $(2); do patch -s -p1 -d $$new < $$file || { rm -rf $$new; exit 1; }; done \
	  && if diff -r -q $$new $(1) > /dev/null 2>&1; then rm -rf $$new; \
	  else rm -rf $(1) && mv $$new $(1) && echo "$(3): patched sources in $(1)"; fi
endef

.PHONY: counters-sources
counters-sources:
	$(call patched_copy,$(COUNTERS_SOURCES),$(COUNTERS_PATCHES),counters)
