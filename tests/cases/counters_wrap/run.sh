#!/usr/bin/env bash
# Wrap bench of the plane frame counters. The bad input, saturate.patch,
# makes every PLANE_FRAMES counter stop at 0xFFFFFFFF instead of wrapping.

set -u
scratch=${CASES_SCRATCH:-build/scratch-cases}/counters_wrap
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=counters_wrap
source tests/cases/common.sh

expect_pass good make --no-print-directory counters-wrap COUNTERS_UNIT_OUT=$scratch/good

# bad copy of the patched sources
cp -r ${BUILD:-build}/counters/src/rtl "$scratch/rtl"
if ! patch -s -p1 -d "$scratch" < tests/cases/counters_wrap/saturate.patch; then
    echo "$case: saturate.patch does not apply"
    exit 1
fi
expect_fail saturate "WRAP FAIL: plane 0 after 2 pulses reads 0xffffffff, expected 0x00000000" \
    make --no-print-directory counters-wrap COUNTERS_UNIT_RTL=$scratch/rtl COUNTERS_UNIT_OUT=$scratch/saturate

exit $failed
