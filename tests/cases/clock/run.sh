#!/usr/bin/env bash
# Clock report check (scripts/check_clock.py) on two bad flat timing results:
#   ss_func-cut.txt      SS func summary of flat-01, cut in the middle of u_sched_mean_ns
#   ff_func-no-trunk.txt FF func summary of the placed top without its clock trunk (flat-01),
#                        with insertion of 1.615 ns and flat skew of 0.472 ns
#   hold-margin          the good run with the FF shift session's worst hold set to 7 ps,
#                        under the closure margin of 10 ps
# Each is paired with the other sessions of the good run in build/flat. The
# files' first line names where they came from and is dropped on the copy.

set -u
here=tests/cases/clock
good=${BUILD:-build}/flat
scratch=${CASES_SCRATCH:-build/scratch-cases}/clock
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=clock
source tests/cases/common.sh

# Good run
expect_pass good python3 scripts/check_clock.py --flat-dir "$good"

# Bad runs
mkdir -p "$scratch/cut/ss_func" "$scratch/cut/ff_func" "$scratch/no-trunk/ss_func" "$scratch/no-trunk/ff_func"
tail -n +2 "$here/ss_func-cut.txt" > "$scratch/cut/ss_func/summary.txt"
cp "$good/ff_func/summary.txt" "$scratch/cut/ff_func/summary.txt"
expect_fail cut "ss_func summary .*:51: unparsed line: u_sched_me" \
    python3 scripts/check_clock.py --flat-dir "$scratch/cut"

cp "$good/ss_func/summary.txt" "$scratch/no-trunk/ss_func/summary.txt"
tail -n +2 "$here/ff_func-no-trunk.txt" > "$scratch/no-trunk/ff_func/summary.txt"
expect_fail no-trunk "ff_func flat skew +0\.472 +at most 0\.100 ns +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-trunk"

mkdir -p "$scratch/hold-margin"
cp -r "$good"/ss_func "$good"/ff_func "$good"/ss_shift "$good"/ff_shift "$scratch/hold-margin/"
sed -i 's/^hold_worst_slack_ns .*/hold_worst_slack_ns 0.007/' "$scratch/hold-margin/ff_shift/summary.txt"
expect_fail hold-margin "ff_shift hold +0\.007 +at least 0\.010 ns +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/hold-margin"

exit $failed
