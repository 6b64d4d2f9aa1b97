#!/usr/bin/env bash
# Wrap bench of the plane frame counters. The bad input, saturate.patch,
# makes every PLANE_FRAMES counter stop at 0xFFFFFFFF instead of wrapping.

set -u
scratch=${CASES_SCRATCH:-build/scratch-cases}/counters_wrap
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=counters_wrap
source tests/cases/common.sh

counters_unit_case wrap saturate tests/cases/counters_wrap/saturate.patch \
    "WRAP FAIL: plane 0 after 2 pulses reads 0xffffffff, expected 0x00000000"

exit $failed
