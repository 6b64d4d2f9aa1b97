#!/usr/bin/env bash
# Clock report check (scripts/check_clock.py) on two bad flat timing results:
#   ss_func-cut.txt      SS func summary of flat-01, cut in the middle of u_sched_mean_ns
#   ff_func-no-trunk.txt FF func summary of the placed top without its clock trunk (flat-01),
#                        with insertion of 1.615 ns and flat skew of 0.472 ns
#   hold-margin          the good run with the FF shift session's worst hold set to 7 ps,
#                        under the closure margin of 10 ps
# and on the good run with its parasitics or endpoints spoilt in every session:
#   counts               40 top SPEF warnings, 5000 on u_slice0, 33161 unannotated drivers,
#                        9999 partially annotated and 5000 unconstrained endpoints
#   no-top-spef          the top read without its SPEF, as the placed top's summary shows it
#   no-partition-spef    u_sched read without its SPEF
#   no-count             the summary without unconstrained_endpoints
#   bad-count            unannotated_drivers written as 3331.0
#   no-report            unannotated.txt missing
#   unlisted-driver      the rst_n buffer's output without parasitics, which no entry lists
#   unlisted-endpoint    ahb_hwdata[9], which loads the timeout register, unconstrained
#   stale-waiver         a list with an entry that matches no name
#   no-reason            a list with an entry without its reason
# Each is paired with the other sessions of the good run in build/flat. The
# files' first line names where they came from and is dropped on the copy.

set -u
here=tests/cases/clock
good=${BUILD:-build}/flat
waivers=scripts/flat_waivers/${RELEASE:-$(cat VERSION)}.toml
scratch=${CASES_SCRATCH:-build/scratch-cases}/clock
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=clock
source tests/cases/common.sh

# Good run
expect_pass good python3 scripts/check_clock.py --flat-dir "$good" --waivers "$waivers"

# Bad runs
mkdir -p "$scratch/cut/ss_func" "$scratch/cut/ff_func" "$scratch/no-trunk/ss_func" "$scratch/no-trunk/ff_func"
tail -n +2 "$here/ss_func-cut.txt" > "$scratch/cut/ss_func/summary.txt"
cp "$good/ff_func/summary.txt" "$scratch/cut/ff_func/summary.txt"
expect_fail cut "ss_func summary .*:51: unparsed line: u_sched_me" \
    python3 scripts/check_clock.py --flat-dir "$scratch/cut" --waivers "$waivers"

cp "$good/ss_func/summary.txt" "$scratch/no-trunk/ss_func/summary.txt"
tail -n +2 "$here/ff_func-no-trunk.txt" > "$scratch/no-trunk/ff_func/summary.txt"
expect_fail no-trunk "ff_func flat skew +0\.472 +at most 0\.100 ns +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-trunk" --waivers "$waivers"

mkdir -p "$scratch/hold-margin"
cp -r "$good"/ss_func "$good"/ff_func "$good"/ss_shift "$good"/ff_shift "$scratch/hold-margin/"
sed -i 's/^hold_worst_slack_ns .*/hold_worst_slack_ns 0.007/' "$scratch/hold-margin/ff_shift/summary.txt"
expect_fail hold-margin "ff_shift hold +0\.007 +at least 0\.010 ns +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/hold-margin" --waivers "$waivers"

# The good run's four sessions, with each summary passed through the sed
# script $2
spoilt_flat() {
    mkdir -p "$scratch/$1"
    cp -r "$good"/ss_func "$good"/ff_func "$good"/ss_shift "$good"/ff_shift "$scratch/$1/"
    sed -i -E "$2" "$scratch/$1"/*/summary.txt
}

spoilt_flat counts 's/^(spef_warnings_top) .*/\1 40/; s/^(spef_warnings_u_slice0) .*/\1 5000/;
    s/^(unannotated_drivers) .*/\1 33161/; s/^(partially_annotated_drivers) .*/\1 9999/;
    s/^(unconstrained_endpoints) .*/\1 5000/'
expect_fail counts-top "ss_func SPEF warnings top +40 +none +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/counts" --waivers "$waivers"
expect_fail counts-slice "ff_shift SPEF warnings u_slice0 +5000 +none +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/counts" --waivers "$waivers"
expect_fail counts-unannotated "ss_func unannotated drivers \(33161, [0-9]+ listed\) +[0-9]+ +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/counts" --waivers "$waivers"
expect_fail counts-partial "ss_func partially annotated drivers \(9999, 0 listed\) +9999 +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/counts" --waivers "$waivers"
expect_fail counts-unconstrained "ss_func unconstrained endpoints \(5000, [0-9]+ listed\) +[0-9]+ +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/counts" --waivers "$waivers"

spoilt_flat no-top-spef 's/^(top_spef) .*/\1 none/; s/^(spef_warnings_top) .*/\1 none/'
expect_fail no-top-spef "ss_func top SPEF +none +read +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-top-spef" --waivers "$waivers"

spoilt_flat no-partition-spef 's/^(spef_warnings_u_sched) .*/\1 none/'
expect_fail no-partition-spef "ss_func SPEF warnings u_sched +not read +none +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-partition-spef" --waivers "$waivers"

spoilt_flat no-count '/^unconstrained_endpoints /d'
expect_fail no-count "ss_func unconstrained endpoints +no count unconstrained_endpoints +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-count" --waivers "$waivers"

spoilt_flat bad-count 's/^(unannotated_drivers) (.*)/\1 \2.0/'
expect_fail bad-count "ss_func unannotated drivers +unparsed count unannotated_drivers [0-9]+\.0 +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/bad-count" --waivers "$waivers"

spoilt_flat no-report ''
rm "$scratch/no-report/ss_func/unannotated.txt"
expect_fail no-report "ss_func unannotated drivers +[0-9]+, report unread: .*No such file" \
    python3 scripts/check_clock.py --flat-dir "$scratch/no-report" --waivers "$waivers"

# One more name in a session's report, and its count one higher in the
# summary and the report: add_name SESSION-FOLDER KEY REPORT HEADER-REGEX NAME
add_name() {
    local folder=$1 key=$2 report=$3 header=$4 name=$5
    awk -v key="$key" '$1 == key { $2 += 1 } { print }' "$folder/summary.txt" > "$folder/summary.new"
    mv "$folder/summary.new" "$folder/summary.txt"
    awk -v header="$header" -v name="$name" '
        $0 ~ header && match($0, /[0-9]+/) {
            print substr($0, 1, RSTART - 1) (substr($0, RSTART, RLENGTH) + 1) substr($0, RSTART + RLENGTH)
            print "  " name
            next
        }
        { print }' "$folder/$report" > "$folder/$report.new"
    mv "$folder/$report.new" "$folder/$report"
}

spoilt_flat unlisted-driver ''
add_name "$scratch/unlisted-driver/ss_func" unannotated_drivers unannotated.txt "^Found [0-9]+ unannotated" rebuffer10221/Y
expect_fail unlisted-driver "ss_func unannotated drivers \(([0-9]+), [0-9]+ listed\) +1 +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/unlisted-driver" --waivers "$waivers"
expect_fail unlisted-driver-name "ss_func unannotated drivers not listed: rebuffer10221/Y" \
    python3 scripts/check_clock.py --flat-dir "$scratch/unlisted-driver" --waivers "$waivers"

spoilt_flat unlisted-endpoint ''
add_name "$scratch/unlisted-endpoint/ff_shift" unconstrained_endpoints unconstrained.txt "There are [0-9]+ unconstrained" \
    "ahb_hwdata[9]"
expect_fail unlisted-endpoint "ff_shift unconstrained endpoints \(([0-9]+), [0-9]+ listed\) +1 +none unlisted +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$scratch/unlisted-endpoint" --waivers "$waivers"

# The list
cp "$waivers" "$scratch/stale.toml"
printf '\n[[unannotated]]\nname = "u_slice0/_99999_/CON"\nreason = "An adder output that no netlist has."\n' \
    >> "$scratch/stale.toml"
expect_fail stale-waiver "waiver unannotated u_slice0/_99999_/CON +matches nothing +used +FAIL" \
    python3 scripts/check_clock.py --flat-dir "$good" --waivers "$scratch/stale.toml"

cp "$waivers" "$scratch/no-reason.toml"
printf '\n[[unconstrained]]\nname = "ahb_hwdata[9]"\n' >> "$scratch/no-reason.toml"
expect_fail no-reason "waivers .*unconstrained entry [0-9]+: no reason" \
    python3 scripts/check_clock.py --flat-dir "$good" --waivers "$scratch/no-reason.toml"

exit $failed
