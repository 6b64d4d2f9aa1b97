#!/usr/bin/env bash
# Floorplan check (scripts/check_floorplan.py, run by the ci and
# check-floorplan-fas_top rules) on bad copies of the placed DEFs, derived
# into the scratch folder:
#   sram-turned       the slice's u_bank_even.u_frame.u_high turned from FN to N, its pins off the channel
#   partition-turned  the top's u_slice1 turned from FS to N
#   crowded           the scheduler's floorplan with 3,000 more BUFx2, over the start utilization
#   settings          the scheduler's settings with CORE_UTILIZATION 60 instead of 56
#   narrow-base-rules the narrow top held to the top's own rules, which its own rules
#                     (on top of those) change for the clock pin and the utilization
#   pin-moved         the narrow top's plane4_sof pin 1 um north of its place in release 1.1
#   pin-order         the narrow top's ahb_haddr[4] and ahb_haddr[5] pins swapped
#   status-si-tied    the routed 2.2 top with the SI of the spare scan flop that its ECO used
#                     back on the group's tie net, which leaves chain 1 open after it
#   status-unstitched the same, with the flop after it on chain 1 back on the net before it,
#                     so that the used spare flop is clocked but on no chain
# The placed 2.1 top, whose spare scan flops are all unused, and the routed
# 2.2 top must pass.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/floorplan
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=floorplan
source tests/cases/common.sh

lef=$FLOW_HOME/platforms/asap7/lef
tech=$lef/asap7_tech_1x_201209.lef
cells=$(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " L R SL)
slice=(--rules flow/fas_slice/floorplan.rules --lef $tech $cells $lef/fakeram_256x128.lef)
sched=(--rules flow/fas_sched/floorplan.rules --lef $tech $cells $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef)
top=(--rules flow/fas_top/floorplan.rules --lef $tech $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L)
     "$build/fas_slice/views/fas_slice.lef" "$build/fas_sched/views/fas_sched.lef")
narrow_sched=(--rules flow/fas_sched_narrow/floorplan.rules --lef $tech $cells $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef)
narrow_lefs=(--lef $tech $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L)
     "$build/fas_slice/views/fas_slice.lef" "$build/fas_sched_narrow/views/fas_sched.lef")

# Good runs, as CI runs them
expect_pass good-slice python3 scripts/check_floorplan.py --def "$build/fas_slice/PLACED.def" \
    --floorplan-def "$build/fas_slice/1_floorplan.def" "${slice[@]}" --settings flow/common/config.mk flow/fas_slice/config.mk
expect_pass good-sched python3 scripts/check_floorplan.py --def "$build/fas_sched/PLACED.def" \
    --floorplan-def "$build/fas_sched/1_floorplan.def" "${sched[@]}" --settings flow/common/config.mk flow/fas_sched/config.mk
expect_pass good-top python3 scripts/check_floorplan.py --def "$build/fas_top/2_place.def" \
    --floorplan-def "$build/fas_top/1_floorplan.def" "${top[@]}"
expect_pass good-narrow-sched python3 scripts/check_floorplan.py --def "$build/fas_sched_narrow/PLACED.def" \
    --floorplan-def "$build/fas_sched_narrow/1_floorplan.def" "${narrow_sched[@]}" \
    --settings flow/common/config.mk flow/fas_sched/config.mk flow/fas_sched_narrow/config.mk
expect_pass good-narrow-top python3 scripts/check_floorplan.py --def "$build/fas_top_narrow/2_place.def" \
    --floorplan-def "$build/fas_top_narrow/1_floorplan.def" --rules flow/fas_top_narrow/floorplan.rules "${narrow_lefs[@]}"

# Bad placements
sed -E 's/^(    - u_bank_even\.u_frame\.u_high fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' \
    "$build/fas_slice/PLACED.def" > "$scratch/fas_slice-sram-turned.def"
expect_fail sram-turned "^FAIL u_bank_even\.u_frame\.u_high and u_bank_even\.u_frame\.u_low do not face one channel" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_slice-sram-turned.def" \
    --floorplan-def "$build/fas_slice/1_floorplan.def" "${slice[@]}"

sed -E 's/^(    - u_slice1 fas_slice \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/\1 N ;/' \
    "$build/fas_top/2_place.def" > "$scratch/fas_top-partition-turned.def"
expect_fail partition-turned "^FAIL partition u_slice1 is N, not MX \(FS\)" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_top-partition-turned.def" \
    --floorplan-def "$build/fas_top/1_floorplan.def" "${top[@]}"

# Bad floorplan and settings
awk '/^COMPONENTS / { print "COMPONENTS", $2 + 3000, ";"
                      for (i = 0; i < 3000; i++) printf "    - extra%d BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;\n", i
                      next }
     { print }' "$build/fas_sched/1_floorplan.def" > "$scratch/fas_sched-crowded.def"
expect_fail crowded "^FAIL utilization at start is [0-9.]+%, not 56% within 0.5" \
    python3 scripts/check_floorplan.py --def "$build/fas_sched/PLACED.def" \
    --floorplan-def "$scratch/fas_sched-crowded.def" "${sched[@]}"

sed 's/^export CORE_UTILIZATION = 56$/export CORE_UTILIZATION = 60/' flow/fas_sched/config.mk > "$scratch/fas_sched-config.mk"
expect_fail settings "^FAIL CORE_UTILIZATION is 60, not 56" \
    python3 scripts/check_floorplan.py --def "$build/fas_sched/PLACED.def" \
    --floorplan-def "$build/fas_sched/1_floorplan.def" "${sched[@]}" --settings flow/common/config.mk "$scratch/fas_sched-config.mk"

# The narrow top against the rules that its own are based on
expect_fail narrow-base-rules "^FAIL pin clk is on the south edge at 0\.6[0-9], not south \[0\.45, 0\.6\]" \
    python3 scripts/check_floorplan.py --def "$build/fas_top_narrow/2_place.def" \
    --floorplan-def "$build/fas_top_narrow/1_floorplan.def" --rules flow/fas_top/floorplan.rules "${narrow_lefs[@]}"

# The narrow top's pins against the plan of release 1.1
awk '/^    - / { pin = $2 } pin == "plane4_sof" && /^ *\+ (FIXED|PLACED) \(/ { $5 = $5 + 1000; $0 = "        " $0 } { print }' \
    "$build/fas_top_narrow/2_place.def" > "$scratch/fas_top_narrow-pin-moved.def"
expect_fail pin-moved "^FAIL pin plane4_sof is at 226\.420 on the east edge, not the plan's 225\.420" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_top_narrow-pin-moved.def" \
    --floorplan-def "$build/fas_top_narrow/1_floorplan.def" --rules flow/fas_top_narrow/floorplan.rules "${narrow_lefs[@]}"

awk '/^    - / { pin = $2 }
     /^ *\+ (FIXED|PLACED) \(/ && pin == "ahb_haddr[4]" { first = $4 }
     /^ *\+ (FIXED|PLACED) \(/ && pin == "ahb_haddr[5]" { second = $4 }
     { lines[NR] = $0; pins[NR] = pin }
     END { for (i = 1; i <= NR; i++) { line = lines[i]
             if (line ~ /^ *\+ (FIXED|PLACED) \(/ && pins[i] == "ahb_haddr[4]") sub("\\( " first " ", "( " second " ", line)
             else if (line ~ /^ *\+ (FIXED|PLACED) \(/ && pins[i] == "ahb_haddr[5]") sub("\\( " second " ", "( " first " ", line)
             print line } }' "$build/fas_top_narrow/2_place.def" > "$scratch/fas_top_narrow-pin-order.def"
expect_fail pin-order "^FAIL pins ahb_haddr\[[45]\] and ahb_haddr\[[45]\] on the south edge are out of the plan's order" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_top_narrow-pin-order.def" \
    --floorplan-def "$build/fas_top_narrow/1_floorplan.def" --rules flow/fas_top_narrow/floorplan.rules "${narrow_lefs[@]}"

# Spare tops: a spare scan flop counts apart while its clock pin is on the
# group's tie net, and once an ECO uses it, it is a chain flop
spare_top=(--floorplan-def "$build/fas_top_spare/1_floorplan.def" --rules flow/fas_top_narrow/floorplan.rules --lef $tech
     $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L) "$build/fas_slice_spare/views/fas_slice.lef"
     "$build/fas_sched_spare/views/fas_sched.lef")
status=$build/fas_top_status/8_status.def
expect_pass good-spare-top python3 scripts/check_floorplan.py --def "$build/fas_top_spare/2_place.def" "${spare_top[@]}"
expect_pass good-status-top python3 scripts/check_floorplan.py --def "$status" "${spare_top[@]}"

spare=$(grep -m 1 -E '^spare_[0-9]+_scan$' "$build/fas_top_status/8_status_used_spares.txt")
python3 - "$status" "$scratch" "$spare" <<'EOF'
import re, sys
status, scratch, spare = sys.argv[1:]
text = open(status).read()
head, nets, tail = re.match(r"(.*?^NETS \d+ ;\n)(.*?)(^END NETS.*)", text, re.M | re.S).groups()
entries = re.findall(r" *- .*?;\n", nets, re.S)
tie = re.sub(r"_scan$", "_low", spare)


def connections(entry):
    return entry.split(" + ")[0]


def move(entries, pin, source, target):
    # "( pin )" off the net source, and first on the net target
    out = []
    for entry in entries:
        name = entry.split()[1]
        if name == source:
            entry = entry.replace(f" ( {pin} )", "", 1)
        elif name == target:
            entry = re.sub(r"^( *- \S+ )", lambda found: f"{found.group(1)}( {pin} ) ", entry)
        out.append(entry)
    return out


before = next(entry.split()[1] for entry in entries if f"( {spare} SI )" in connections(entry))
after = next(entry for entry in entries if f"( {spare} QN )" in connections(entry))
following = next(load for load in re.findall(r"\( (\S+) SI \)", connections(after)) if load != spare)
tied = move(entries, f"{spare} SI", before, tie)
open(f"{scratch}/fas_top_status-si-tied.def", "w").write(head + "".join(tied) + tail)
unstitched = move(tied, f"{following} SI", after.split()[1], before)
open(f"{scratch}/fas_top_status-unstitched.def", "w").write(head + "".join(unstitched) + tail)
print(f"floorplan: {spare} SI from {before} to {tie}, then {following.replace(chr(92), '')} SI back on {before}")
EOF
expect_fail status-si-tied "^FAIL scan chain 1 has 0 ways on after [0-9]+ flops" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_top_status-si-tied.def" "${spare_top[@]}"
expect_fail status-unstitched "^FAIL 1 scan flops are on no chain, such as $spare" \
    python3 scripts/check_floorplan.py --def "$scratch/fas_top_status-unstitched.def" "${spare_top[@]}"

exit $failed
