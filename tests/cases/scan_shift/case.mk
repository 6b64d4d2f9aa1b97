# The scan shift cases run in the simulator, so their rules are scan-shift-case
# and scan-shift-case-spare in tools/sims.mk. Both run before the case fails.
.PHONY: case-scan_shift
case-scan_shift:
	@status=0; $(MAKE) --no-print-directory scan-shift-case || status=1; \
	  $(MAKE) --no-print-directory scan-shift-case-spare || status=1; exit $$status
