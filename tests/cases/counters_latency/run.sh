#!/usr/bin/env bash
# Latency bench of the plane frame counters. The bad input, early_pulse.patch,
# takes the crossbar's pulse from the beat entering the plane's output flops,
# so a first beat shows in its counter one cycle early.

set -u
scratch=${CASES_SCRATCH:-build/scratch-cases}/counters_latency
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=counters_latency
source tests/cases/common.sh

expect_pass good make --no-print-directory counters-latency COUNTERS_UNIT_OUT=$scratch/good

# bad copy of the patched sources
cp -r ${BUILD:-build}/counters/src/rtl "$scratch/rtl"
if ! patch -s -p1 -d "$scratch" < tests/cases/counters_latency/early_pulse.patch; then
    echo "$case: early_pulse.patch does not apply"
    exit 1
fi
expect_fail early-pulse "LATENCY FAIL: plane 0: read waiting in C\+2 gives [0-9]+, was [0-9]+ before the frame" \
    make --no-print-directory counters-latency COUNTERS_UNIT_RTL=$scratch/rtl COUNTERS_UNIT_OUT=$scratch/early-pulse

exit $failed
