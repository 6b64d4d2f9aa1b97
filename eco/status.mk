# Release 2.2: the bus error flag in STATUS and version 0x02, as patches on
# the sources of release 2.1
#
# The patches of 2.1 go first, then those of eco/status/ in the order of the
# list, the RTL before the bench.

STATUS_SOURCES := $(BUILD)/status/src
STATUS_PATCHES := eco/counters/rtl.patch eco/counters/tb.patch eco/version/rtl.patch \
	eco/status/rtl.patch eco/status/tb.patch

.PHONY: status-sources
status-sources:
	$(call patched_copy,$(STATUS_SOURCES),$(STATUS_PATCHES),status)
