#!/usr/bin/env bash
# Design targets (scripts/check_targets.py, make targets) on bad copies of the
# final layouts and sign-off reports, derived into the scratch folder:
#   hold        the slice's DEF with 4,000 more BUFx2 named holdN, over 10% of the cell area
#   slvt        the scheduler's DEF with every RVT master turned SLVT, over 35% of the cells
#   moved       the top's DEF with u_sched moved 20 um east, a channel of 26 um
#   cut         the scheduler's DEF cut at half its size, as a write that died leaves it
#   ir-high     the scheduler's report with drop/VDD one point higher, over 3% with the top's
#   no-ir       the scheduler's report without its ir check, as a run with --only leaves it
#   status-hold the routed 2.2 top with 1,400 more BUFx2 named holdN, under 10% of the cell area
#               with the spares and over it without the unused ones
# The routed 2.1 and 2.2 tops must pass, the 2.2 top with its used spares
# counted as logic.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/targets
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=targets
source tests/cases/common.sh

lef=$FLOW_HOME/platforms/asap7/lef
cells="$lef/asap7_tech_1x_201209.lef $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L SL)"
slice_lefs="$cells $lef/fakeram_256x128.lef"
sched_lefs="$cells $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef"
top_lefs="$cells $build/fas_slice/views/fas_slice.lef $build/fas_sched/views/fas_sched.lef"
reports="$build/signoff/fas_slice/report.json $build/signoff/fas_sched/report.json"

# Good runs
expect_pass good-slice python3 scripts/check_targets.py cells --level fas_slice \
    --def "$build/fas_slice/6_final.def" --lef $slice_lefs
expect_pass good-sched python3 scripts/check_targets.py cells --level fas_sched \
    --def "$build/fas_sched/6_final.def" --lef $sched_lefs
expect_pass good-top python3 scripts/check_targets.py channels --level fas_top \
    --def "$build/fas_top/6_final.def" --lef $top_lefs --rules flow/fas_top/floorplan.rules --partitions fas_slice fas_sched
expect_pass good-ir python3 scripts/check_targets.py ir --top "$build/signoff/fas_top/report.json" --partition $reports

# Bad layouts
awk '/^COMPONENTS / { print "COMPONENTS", $2 + 4000, ";"
                      for (i = 0; i < 4000; i++) printf "    - hold%d BUFx2_ASAP7_75t_R + PLACED ( 74682 62100 ) N ;\n", 900000 + i
                      next }
     { print }' "$build/fas_slice/6_final.def" > "$scratch/fas_slice-hold.def"
expect_fail hold "fas_slice +hold buffer area +[0-9.]+% +under 10% +FAIL" \
    python3 scripts/check_targets.py cells --level fas_slice --def "$scratch/fas_slice-hold.def" --lef $slice_lefs

sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' "$build/fas_sched/6_final.def" > "$scratch/fas_sched-slvt.def"
expect_fail slvt "fas_sched +SLVT cells +[0-9.]+% +at most 35% +FAIL" \
    python3 scripts/check_targets.py cells --level fas_sched --def "$scratch/fas_sched-slvt.def" --lef $sched_lefs

awk '$1 == "-" && $2 == "u_sched" && $3 == "fas_sched" { sub(/\( [0-9]+ /, "( " $7 + 20000 " ") } { print }' \
    "$build/fas_top/6_final.def" > "$scratch/fas_top-moved.def"
expect_fail moved "fas_top +channel u_slice[12] east to u_sched +26\.02 um +at most 10 um +FAIL" \
    python3 scripts/check_targets.py channels --level fas_top --def "$scratch/fas_top-moved.def" --lef $top_lefs \
    --rules flow/fas_top/floorplan.rules --partitions fas_slice fas_sched

head -c $(( $(stat -c %s "$build/fas_sched/6_final.def") / 2 )) "$build/fas_sched/6_final.def" > "$scratch/fas_sched-cut.def"
expect_fail cut "fas_sched +cannot run +FAIL .*ends before END DESIGN" \
    python3 scripts/check_targets.py cells --level fas_sched --def "$scratch/fas_sched-cut.def" --lef $sched_lefs

# Bad reports
python3 - "$build/signoff/fas_sched/report.json" "$scratch" <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^[\d.]+", lambda m: f"{float(m.group()) + 1:.4f}", item["text"])
json.dump(report, open(f"{sys.argv[2]}/fas_sched-ir-high.json", "w"), indent=1)
del report["checks"]["ir"]
json.dump(report, open(f"{sys.argv[2]}/fas_sched-no-ir.json", "w"), indent=1)
EOF
expect_fail ir-high "fas_sched\+fas_top +IR drop VDD +[0-9.+=]+% +at most 3% +FAIL" \
    python3 scripts/check_targets.py ir --top "$build/signoff/fas_top/report.json" --partition "$scratch/fas_sched-ir-high.json"
expect_fail no-ir "IR drop +cannot run +FAIL +no ir check with items in" \
    python3 scripts/check_targets.py ir --top "$build/signoff/fas_top/report.json" --partition "$scratch/fas_sched-no-ir.json"

# Spare tops: the shares without spares leave out the unused ones alone
spare_top_lefs="$cells $build/fas_slice_spare/views/fas_slice.lef $build/fas_sched_spare/views/fas_sched.lef"
status=$build/fas_top_status/8_status.def
expect_pass good-spare-top python3 scripts/check_targets.py cells --level fas_top \
    --def "$build/fas_top_spare/7_eco.def" --lef $spare_top_lefs
expect_pass good-status-top python3 scripts/check_targets.py cells --level fas_top --def "$status" --lef $spare_top_lefs
if ! grep -qE "^fas_top +SLVT cells without unused spares .*, [0-9]+ used spares counted$" "$scratch/good-status-top.log"; then
    echo "$case/good-status-top: no used spares counted in $status"
    failed=1
fi

awk '/^COMPONENTS / { print "COMPONENTS", $2 + 1400, ";"
                      for (i = 0; i < 1400; i++) printf "    - hold%d BUFx2_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;\n", 900000 + i
                      next }
     { print }' "$status" > "$scratch/fas_top_status-hold.def"
expect_fail status-hold "fas_top +hold buffer area without unused spares +[0-9.]+% +under 10% +FAIL" \
    python3 scripts/check_targets.py cells --level fas_top --def "$scratch/fas_top_status-hold.def" --lef $spare_top_lefs

exit $failed
