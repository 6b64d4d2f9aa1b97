#!/usr/bin/env bash
# View check of the hand-off: the top's LEF and Liberty in a wrapper with a
# register on every port. Two bad inputs are derived from the good files:
#   late     the SS file of mode func with the port reference's late latency
#            30 ps later than measured
#   moved    the top's LEF with host0_valid on M5, not the west edge's M4
#            (moved_pin.sed)

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/handoff_views
here=tests/cases/handoff_views
rm -rf "$scratch" && mkdir -p "$scratch/late" "$scratch/moved"
failed=0
case=handoff_views
source tests/cases/common.sh

expect_pass good make --no-print-directory handoff-view-check HANDOFF_VIEW_CORNERS=ss \
    HANDOFF_CHECK_DIR=$PWD/$scratch/good

cp flow/constraints/handoff/*.sdc "$scratch/late/"
python3 - "$scratch/late/fas_top_func_ss.sdc" <<'LATE'
import re, sys
path = sys.argv[1]
text, count = re.subn(r"^(set_clock_latency -source -late )([0-9.]+)",
                      lambda match: f"{match.group(1)}{float(match.group(2)) + 30:.3f}",
                      open(path).read(), flags=re.M)
assert count == 1, "no late latency in " + path
open(path, "w").write(text)
LATE
expect_fail late "FAIL|fault" make --no-print-directory handoff-view-check HANDOFF_VIEW_CORNERS=ss \
    HANDOFF_SDC_DIR=$PWD/$scratch/late HANDOFF_CHECK_DIR=$PWD/$scratch/late-check

sed -f "$here/moved_pin.sed" "$build/fas_top/views/fas_top.lef" > "$scratch/moved/fas_top.lef"
expect_fail moved "host0_valid: M5 shape .* wanted west on M4/M6" \
    make --no-print-directory handoff-view-check HANDOFF_VIEW_CORNERS=ss \
    HANDOFF_LEF=$PWD/$scratch/moved/fas_top.lef HANDOFF_CHECK_DIR=$PWD/$scratch/moved-check

exit $failed
