# Release 2.3: release 2.2's function with four defects at the ports mended,
# as patches on the sources of release 2.2, laid out again at every level
#
# The patches of 2.2 go first, then those of eco/fix/ in the order of the
# list: the version byte 0x03, the slave's ERROR response across a reset, the
# scheduler's sharing of a plane and the slice's timeout scan.

FIX_SOURCES := $(BUILD)/fix/src
FIX_PATCHES := $(STATUS_PATCHES) $(addprefix eco/fix/,version.patch ahb.patch sharing.patch timeout.patch)

.PHONY: fix-sources
fix-sources:
	$(call patched_copy,$(FIX_SOURCES),$(FIX_PATCHES),fix)

# Sign-off configurations of the 2.3 levels
FIX_CONFIGS := fas_slice_fix fas_sched_fix fas_top_fix
