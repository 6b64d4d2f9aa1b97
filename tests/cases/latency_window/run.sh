#!/usr/bin/env bash
# Latency window tables (scripts/latency_window.py) with three bad inputs:
#   missing      the four sessions without ff_shift
#   cut          ss_func-cut.txt, the SS func table of latency-01 cut in its
#                class rows, without the [end] line
#   unparsed     ff_func-unparsed.txt, the FF func table of latency-01 with
#                one group row that lost its endpoint
# The good tables come from LATENCY_FLAT_DIR, by default the flat sessions in
# the build. The bad files' first line says what is wrong with them.

set -u
here=tests/cases/latency_window
good=${LATENCY_FLAT_DIR:-${BUILD:-build}/flat}
scratch=${CASES_SCRATCH:-build/scratch-cases}/latency_window
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=latency_window
source tests/cases/common.sh
sessions="ss_func ff_func ss_shift ff_shift"

copy_good() {
    local folder=$1 session
    shift
    for session in "$@"; do
        mkdir -p "$folder/$session"
        cp "$good/$session/latency_window.txt" "$folder/$session/"
    done
}

# Good tables
expect_pass good python3 scripts/latency_window.py --flat-dir "$good"

# Bad tables
copy_good "$scratch/missing" ss_func ff_func ss_shift
expect_fail missing "latency window: missing .*ff_shift/latency_window.txt" \
    python3 scripts/latency_window.py --flat-dir "$scratch/missing"

copy_good "$scratch/cut" ff_func ss_shift ff_shift
mkdir -p "$scratch/cut/ss_func"
cp "$here/ss_func-cut.txt" "$scratch/cut/ss_func/latency_window.txt"
expect_fail cut "latency window: .*ss_func/latency_window.txt: cut short" \
    python3 scripts/latency_window.py --flat-dir "$scratch/cut"

copy_good "$scratch/unparsed" ss_func ss_shift ff_shift
mkdir -p "$scratch/unparsed/ff_func"
cp "$here/ff_func-unparsed.txt" "$scratch/unparsed/ff_func/latency_window.txt"
expect_fail unparsed "latency window: .*ff_func/latency_window.txt:[0-9]+: unparsed line" \
    python3 scripts/latency_window.py --flat-dir "$scratch/unparsed"

exit $failed
