# The scan shift case runs in the simulator, so its rule is scan-shift-case in tools/sims.mk.
.PHONY: case-scan_shift
case-scan_shift: scan-shift-case
