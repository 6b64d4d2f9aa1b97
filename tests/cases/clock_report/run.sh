#!/usr/bin/env bash
# Clock distribution report (scripts/clock_report.py, insertion tables) on
# flat timing clock reports whose SS report has lost the row of the top's own
# registers. The bad input is derived from the good reports in build/flat.

set -u
good=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/clock_report
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=clock_report
source tests/cases/common.sh

expect_pass good python3 scripts/clock_report.py --build "$good" --section insertion

for session in ss_func tt_func ff_func; do
    mkdir -p "$scratch/no-top/flat/$session"
    cp "$good/flat/$session/clock.txt" "$scratch/no-top/flat/$session/clock.txt"
done
sed -i '/^top /d' "$scratch/no-top/flat/ss_func/clock.txt"
expect_fail no-top "no figures for top" python3 scripts/clock_report.py --build "$scratch/no-top" --section insertion

exit $failed
