# Release 2.4: release 2.3 with the scheduler's protection of a head refused
# for credit mended, as patches on the sources of release 2.3. The scheduler
# and the top are laid out again; the slice is 2.3's.
#
# The patches of 2.3 go first, then the version byte 0x04 and the mend.

CREDIT_SOURCES := $(BUILD)/credit/src
CREDIT_PATCHES := $(FIX_PATCHES) $(addprefix eco/credit/,version.patch credit.patch)

.PHONY: credit-sources
credit-sources:
	$(call patched_copy,$(CREDIT_SOURCES),$(CREDIT_PATCHES),credit)

# Sign-off configurations of the 2.4 levels that changed
CREDIT_CONFIGS := fas_sched_credit fas_top_credit
