# Unit benches of the plane frame counters on the patched RTL: the wrap in the
# slave, and the cycle in which a first beat shows through the crossbar

# Another copy of the patched rtl/ shows a bench fail (tests/cases/counters_*).
COUNTERS_UNIT_RTL ?= $(COUNTERS_SOURCES)/rtl
COUNTERS_UNIT_OUT ?= $(BUILD)/counters/unit
COUNTERS_UNIT_FILES_wrap = $(COUNTERS_UNIT_RTL)/fas_top_ahb.sv tests/counters/wrap_tb.sv
COUNTERS_UNIT_FILES_latency = $(COUNTERS_UNIT_RTL)/fas_top_crossbar.sv $(COUNTERS_UNIT_RTL)/fas_top_ahb.sv \
	tests/counters/latency_tb.sv
COUNTERS_UNIT_PASS_wrap = WRAP PASS
COUNTERS_UNIT_PASS_latency = LATENCY PASS

# The patched copy is made again only when a patch is newer than it.
$(COUNTERS_SOURCES)/rtl/fas_top_ahb.sv $(COUNTERS_SOURCES)/rtl/fas_top_crossbar.sv &: $(COUNTERS_PATCHES)
	$(MAKE) --no-print-directory counters-sources

.PHONY: counters-wrap counters-latency
counters-wrap counters-latency: counters-%: $(COUNTERS_UNIT_RTL)/fas_top_ahb.sv $(COUNTERS_UNIT_RTL)/fas_top_crossbar.sv
	rm -rf $(COUNTERS_UNIT_OUT)/$* && mkdir -p $(COUNTERS_UNIT_OUT)/$*
	verilator --binary --timing -j $(THREADS) --top-module counters_$*_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Itests/counters -o counters_$*_tb --Mdir $(COUNTERS_UNIT_OUT)/$*/obj $(COUNTERS_UNIT_FILES_$*) \
	  > $(COUNTERS_UNIT_OUT)/$*/build.log 2>&1 || { tail -20 $(COUNTERS_UNIT_OUT)/$*/build.log; exit 1; }
	timeout 300 $(COUNTERS_UNIT_OUT)/$*/obj/counters_$*_tb > $(COUNTERS_UNIT_OUT)/$*/sim.log 2>&1 \
	  || { tail -20 $(COUNTERS_UNIT_OUT)/$*/sim.log; exit 1; }
	@grep -E "^plane|PASS|FAIL" $(COUNTERS_UNIT_OUT)/$*/sim.log
	@grep -q "^$(COUNTERS_UNIT_PASS_$*)" $(COUNTERS_UNIT_OUT)/$*/sim.log
	@! grep -qE "FAIL|%Error|%Warning" $(COUNTERS_UNIT_OUT)/$*/sim.log
