#!/usr/bin/env bash
# Port slack check of the stand-alone hand-off constraints. The bad input,
# fas_top_func_ss.sdc here, reads the release's committed SS file of mode func
# and gives host0_valid's input a budget 5 ps longer.

set -u
scratch=${CASES_SCRATCH:-build/scratch-cases}/handoff_sdc
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=handoff_sdc
source tests/cases/common.sh
export CASE_SDC_DIR=$(make --no-print-directory -s handoff-sdc-dir)

expect_pass good make --no-print-directory handoff-sdc-check HANDOFF_SESSIONS=func_ss \
    HANDOFF_CHECK_DIR=$PWD/$scratch/good
expect_fail late-input "host0_valid setup slack .*\(-5\.000 ps\)" \
    make --no-print-directory handoff-sdc-check HANDOFF_SESSIONS=func_ss \
    HANDOFF_SDC_DIR=tests/cases/handoff_sdc HANDOFF_CHECK_DIR=$PWD/$scratch/bad

exit $failed
