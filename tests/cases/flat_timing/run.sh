#!/usr/bin/env bash
# Flat timing sessions (tools/flat.mk, flow/common/flat_timing.tcl) and the
# reading of their summaries by scripts/check_clock.py. Each bad result is
# derived from the good sessions in build/flat:
#   wrong-mode       the shift session's summary in the ss_func folder
#   no-clock         the SS summary without its [clock] section
#   no-summary       an ss_func folder without summary.txt, as a session that died leaves it
#   no-sinks         u_sched without sinks, written as "none" the way the session writes it
#   no-netlist       a session asked to read a top netlist that does not exist; the rule
#                    must stop before the layout tool starts
#   no-top-spef      a session given an empty FLAT_TOP_SPEF, as the placed top once was run
#   empty-top-spef   a session given a top SPEF of no bytes
#   no-sched-spef    a session whose scheduler folder holds no 6_final.spef
# The three SPEF cases give stand-in files for every other input, so the rule
# must stop at the SPEF it lacks.

set -u
good=${BUILD:-build}/flat
waivers=scripts/flat_waivers/${RELEASE:-$(cat VERSION)}.toml
scratch=${CASES_SCRATCH:-build/scratch-cases}/flat_timing
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=flat_timing
source tests/cases/common.sh

# A flat folder of the good func sessions, with ss_func replaced by $1
bad_flat() {
    mkdir -p "$scratch/$1/ss_func" "$scratch/$1/ff_func"
    cp "$good/ff_func/summary.txt" "$scratch/$1/ff_func/"
}

# Good run
expect_pass good python3 scripts/check_clock.py --flat-dir "$good" --waivers "$waivers"

# Bad summaries
bad_flat wrong-mode
cp "$good/ss_shift/summary.txt" "$scratch/wrong-mode/ss_func/"
expect_fail wrong-mode "ss_func summary +holds ss shift in" \
    python3 scripts/check_clock.py --flat-dir "$scratch/wrong-mode" --waivers "$waivers"

bad_flat no-clock
sed '/^\[clock\]/,$d' "$good/ss_func/summary.txt" > "$scratch/no-clock/ss_func/summary.txt"
expect_fail no-clock "ss_func summary +no section clock in" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-clock" --waivers "$waivers"

bad_flat no-summary
expect_fail no-summary "ss_func summary +missing .*ss_func/summary.txt" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-summary" --waivers "$waivers"

bad_flat no-sinks
sed -E 's/^(u_sched_sinks) .*/\1 0/; s/^(u_sched_\w+_ns) .*/\1 none/' "$good/ss_func/summary.txt" \
    > "$scratch/no-sinks/ss_func/summary.txt"
expect_fail no-sinks "ss_func insertion u_sched \(0 sinks\) +no figure u_sched_max_ns" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-sinks" --waivers "$waivers"

# Session rule, run in the scratch folder so that nothing in build/flat is touched
expect_fail no-netlist "flat timing: no top netlist" \
    make --no-print-directory -f tools/flat.mk flat-ss_func BUILD_DIR="$PWD/$scratch/build" \
    FLAT_DIR="$PWD/$scratch/build/flat" FLAT_TOP_NETLIST="$scratch/none.v"
if [ -e "$scratch/build/flat/ss_func" ]; then
    echo "flat_timing/no-netlist: the session started without its netlist"
    failed=1
fi

mkdir -p "$scratch/inputs/slice" "$scratch/inputs/sched" "$scratch/inputs/none"
for file in top.v top.spef slice/6_final.spef sched/6_final.spef; do
    echo "*SPEF stand-in" > "$scratch/inputs/$file"
done
: > "$scratch/inputs/empty.spef"

# spef_case NAME REGEX VARIABLE=VALUE...
spef_case() {
    local name=$1 message=$2
    shift 2
    expect_fail "$name" "$message" \
        make --no-print-directory -f tools/flat.mk flat-ss_func BUILD_DIR="$PWD/$scratch/$name" \
        FLAT_DIR="$PWD/$scratch/$name/flat" FLAT_TOP_NETLIST="$scratch/inputs/top.v" \
        FLAT_TOP_SPEF="$scratch/inputs/top.spef" FLAT_SLICE_DIR="$scratch/inputs/slice" \
        FLAT_SCHED_DIR="$scratch/inputs/sched" "$@"
    if [ -e "$scratch/$name/flat/ss_func" ]; then
        echo "flat_timing/$name: the session started without its SPEF"
        failed=1
    fi
}
spef_case no-top-spef "flat timing: no SPEF at ''" FLAT_TOP_SPEF=
spef_case empty-top-spef "flat timing: no SPEF at '.*/empty.spef'" FLAT_TOP_SPEF="$scratch/inputs/empty.spef"
spef_case no-sched-spef "flat timing: no SPEF at '.*/none/6_final.spef'" FLAT_SCHED_DIR="$scratch/inputs/none"

exit $failed
