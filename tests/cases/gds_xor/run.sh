#!/usr/bin/env bash
# Layers in which two GDS streams differ (scripts/gds_xor.py, for the 2.2
# hand-off), on the streams in the build folder:
#   equal      the scheduler's stream against a copy of itself, where no layer may differ
#   releases   the 2.1 top against the 2.2 top, a metal-only ECO, where M2 to M6 and V1 to V6
#              must differ and no other layer (M7 neither: the nets that reach it keep
#              their 2.1 wires there)
#   held       the 2.1 top against the 2.2 top with only M2 allowed to differ, where the
#              held layers V1 and M3 to M6 must fail the run
#   other-top  the 2.1 top against the scheduler's stream, whose top cell is another
# Without --may-differ the script compares and does not judge, so the first
# two are held to its summary line; the last two must fail.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/gds_xor
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=gds_xor
source tests/cases/common.sh

xor() {
    ${PYTHON_EXE:-python3} scripts/gds_xor.py "$@" --lyp "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp" --threads 4
}

# A run that must finish with the summary line REGEX: expect_summary NAME REGEX ARGS...
expect_summary() {
    local name=$1 summary=$2
    shift 2
    expect_pass "$name" xor "$@" --out "$scratch/$name.tsv"
    if ! tail -1 "$scratch/$name.log" | grep -qE "$summary"; then
        echo "$case/$name: the summary is not /$summary/"
        failed=1
    fi
}

cp "$build/fas_sched_spare/6_final.gds" "$scratch/fas_sched-copy.gds"
expect_summary equal "^gds_xor: [0-9]+ layers compared, 0 differ: none$" \
    "$build/fas_sched_spare/6_final.gds" "$scratch/fas_sched-copy.gds"

metal="M2 drawing \(20/0\), V1 drawing \(21/0\), V2 drawing \(25/0\), M3 drawing \(30/0\), V3 drawing \(35/0\),"
metal+=" M4 drawing \(40/0\), V4 drawing \(45/0\), M5 drawing \(50/0\), V5 drawing \(55/0\), M6 drawing \(60/0\),"
metal+=" V6 drawing \(65/0\)"
expect_summary releases "^gds_xor: [0-9]+ layers compared, 11 differ: $metal$" \
    "$build/fas_top_spare/7_eco.gds" "$build/fas_top_status/8_status.gds"

expect_fail held "gds_xor: FAIL, layers that must not change differ: V1 drawing" \
    xor "$build/fas_top_spare/7_eco.gds" "$build/fas_top_status/8_status.gds" --may-differ M2 --out "$scratch/held.tsv"

expect_fail other-top "gds_xor: the top cells differ: fas_top and fas_sched" \
    xor "$build/fas_top_spare/7_eco.gds" "$build/fas_sched_spare/6_final.gds" --out "$scratch/other-top.tsv"

exit $failed
