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

counters_unit_case latency early-pulse tests/cases/counters_latency/early_pulse.patch \
    "LATENCY FAIL: plane 0: read waiting in C\+2 gives [0-9]+, was [0-9]+ before the frame"

exit $failed
