# The edit's equivalence proof (tools/status.mk) on copies of the edited
# netlist with a fault, made by fault.py:
#   read-term-reset  the AO22 in front of ahb_hrdata[0] with the read term in
#                    both selects, so that rst_n no longer gates it (E2)
#   clear-data       the clear gate with the flag's own complement where
#                    ahb_hwdata[0] should be, so that any write to STATUS clears
.PHONY: case-status_equivalence
case-status_equivalence:
	$(MAKE) --no-print-directory status-equivalence-case
