#!/usr/bin/env bash
# Scan chain table (scripts/scan_chains.py, for the 2.2 hand-off) on the spare
# tops' routed netlists, each held to the scan shift bench on the same
# netlists, and on bad inputs derived into the scratch folder:
#   si-tied      the 2.2 top with the SI of the spare scan flop that its ECO used back on its
#                group's tie net, which leaves chain 1 open
#   other-bench  the 2.2 netlists held to the bench log of the 2.1 top, one flop shorter on
#                chain 1 and inverting
# The 2.1 and 2.2 tops must pass, each with its own bench log.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/scan_chains
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=scan_chains
source tests/cases/common.sh

parts=(--slice "$build/fas_slice_spare/6_final.v" --sched "$build/fas_sched_spare/6_final.v")
spare_top=$build/fas_top_spare/7_eco.v
status_top=$build/fas_top_status/8_status.v

# The bench on each top, in the scratch folder
bench() {
    local root
    root=$(realpath "$build")
    make --no-print-directory -f tools/sims.mk scan-shift-fas_top SIMS_DIR="$(realpath "$scratch")/$1" \
        SCAN_NETLIST_fas_slice="$root/fas_slice_spare/6_final.v" SCAN_STITCH_fas_slice="$root/fas_slice_spare/logs/global.log" \
        SCAN_NETLIST_fas_sched="$root/fas_sched_spare/6_final.v" SCAN_STITCH_fas_sched="$root/fas_sched_spare/logs/global.log" \
        SCAN_NETLIST_fas_top="$(realpath "$2")" SCAN_STITCH_fas_top="$(realpath "$3")" > "$scratch/$1.log" 2>&1 || failed=1
    echo "$case: bench on $2: $(tail -1 "$scratch/$1.log")"
}
bench bench-spare "$spare_top" "$build/fas_top_spare/logs/place.log"
bench bench-status "$status_top" "$build/fas_top_status/logs/edit.log"

# Good runs
expect_pass good-spare python3 scripts/scan_chains.py --top "$spare_top" "${parts[@]}" \
    --bench "$scratch/bench-spare/scan-fas_top/sim.log" --out "$scratch/spare.tsv"
expect_pass good-status python3 scripts/scan_chains.py --top "$status_top" "${parts[@]}" \
    --bench "$scratch/bench-status/scan-fas_top/sim.log" --out "$scratch/status.tsv"

# Bad netlist and the other release's bench
spare=$(grep -m 1 -E '^spare_[0-9]+_scan$' "$build/fas_top_status/8_status_used_spares.txt")
sed -E "/ $spare \(/,/\);/s/\.SI\([^)]*\)/.SI(${spare%_scan}_low)/" "$status_top" > "$scratch/fas_top-si-tied.v"
expect_fail si-tied "FAIL fas_top chain 1: 0 ways on after [0-9]+ steps" \
    python3 scripts/scan_chains.py --top "$scratch/fas_top-si-tied.v" "${parts[@]}"
expect_fail other-bench "FAIL chain 1: [0-9]+ flops traced, the bench shifted [0-9]+" \
    python3 scripts/scan_chains.py --top "$status_top" "${parts[@]}" --bench "$scratch/bench-spare/scan-fas_top/sim.log"

exit $failed
