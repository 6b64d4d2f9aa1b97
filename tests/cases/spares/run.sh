#!/usr/bin/env bash
# Spare cell check (scripts/check_spares.py) on bad copies of the scheduler's
# placed DEF with spares, derived into the scratch folder:
#   missing     the group nearest the middle of the own cells taken out with its tie net,
#               leaving cells over 25 um from a group
#   untied      input B of spare_G_nand0 taken off spare_G_low
#   other-net   input A of spare_G_inv0 moved onto the tie net of another group
#   placed      spare_G_flop left PLACED instead of FIXED
#   master      spare_G_nand1 of LVT instead of RVT
#   map-moved   the good map with spare_G_inv0 one site (0.054 um) further east
#   cut         the DEF cut at half its size, as a write that died leaves it
#   unlisted    spare_G_inv0 wired in front of an inverter or buffer input, as an ECO uses it, without --used
#   not-spare   the same with --used naming that load cell as well
#   used-moved  the same with --used, and spare_G_inv0 one site further east than in the good map
#   used-no-map the same with --used and no map to hold the used spare to
#   spacing     the good DEF held to 20 um between nearest groups, under its own largest spacing
#   status-used-as-spare  the 2.2 top's map with its used spare scan flop marked spare on its tie net
#   status-not-used       the 2.2 top's used list naming an unused spare inverter as well
# The ECO's DEF with spare_G_inv0 named in --used must pass, and so must the
# routed 2.2 top with its used list, against the 2.1 map and against the map
# that it writes.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/spares
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=spares
source tests/cases/common.sh

lef=$FLOW_HOME/platforms/asap7/lef
lefs="$lef/asap7_tech_1x_201209.lef $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L SL)
    $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef"
good=$build/fas_sched_spare/2_place.def
check() {
    python3 scripts/check_spares.py --kind partition --lef $lefs "$@"
}

# Good run, and its map
expect_pass good check --def "$good" --map "$scratch/good.map"
if [ ! -s "$scratch/good.map" ]; then
    echo "$case: no map from $good, so no bad input can be derived"
    exit 1
fi
expect_pass good-map check --def "$good" --check-map "$scratch/good.map"

# The group nearest the middle of the level's own cells, and two others
read -r middle group other < <(python3 - "$good" "$scratch/good.map" <<'EOF'
import csv, re, sys
x = y = count = 0
scale = 1000
with open(sys.argv[1]) as stream:
    for line in stream:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        scale = int(units.group(1)) if units else scale
        if line.startswith("END COMPONENTS"):
            break
        cell = re.match(r" *- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
        if cell and "_ASAP7_75t_" in cell.group(2) and not re.match(r"TAPCELL|FILLER|DECAP", cell.group(2)) \
                and not cell.group(1).startswith("spare_"):
            x, y, count = x + int(cell.group(3)) / scale, y + int(cell.group(4)) / scale, count + 1
corners = {}
for row in csv.DictReader(open(sys.argv[2]), delimiter="\t"):
    corners.setdefault(int(row["group"]), []).append((float(row["x_um"]), float(row["y_um"])))
centres = {group: (sum(a for a, _ in points) / len(points), sum(b for _, b in points) / len(points))
           for group, points in corners.items()}
middle = min(centres, key=lambda group: (centres[group][0] - x / count) ** 2 + (centres[group][1] - y / count) ** 2)
others = [group for group in sorted(centres) if group != middle]
print(middle, others[0], others[-1])
EOF
)
echo "$case: group $middle taken out, groups $group and $other changed"

# Bad layouts
awk -v gone="spare_${middle}_" '
    /^COMPONENTS / { $2 -= 18 }
    /^NETS / { $2 -= 1 }
    $1 == "-" && index($2, gone) == 1 { skip = 1 }
    !skip { print }
    skip && /;[ \t]*$/ { skip = 0 }' "$good" > "$scratch/missing.def"
expect_fail missing "FAIL [0-9]+ cells are over 25 um from a group" check --def "$scratch/missing.def"

sed -E "s/ \( spare_${group}_nand0 B \)//" "$good" > "$scratch/untied.def"
expect_fail untied "FAIL spare_${group}_nand0/B is on no net, not spare_${group}_low" check --def "$scratch/untied.def"

sed -E -e "s/ \( spare_${group}_inv0 A \)//" \
    -e "s/^( *- spare_${other}_low )/\1( spare_${group}_inv0 A ) /" "$good" > "$scratch/other-net.def"
expect_fail other-net "FAIL spare_${group}_inv0/A is on spare_${other}_low, not spare_${group}_low" \
    check --def "$scratch/other-net.def"

sed -E "/^ *- spare_${group}_flop /s/\+ FIXED/+ PLACED/" "$good" > "$scratch/placed.def"
expect_fail placed "FAIL spare_${group}_flop is PLACED, not FIXED" check --def "$scratch/placed.def"

sed -E "s/^( *- spare_${group}_nand1 NAND2x1_ASAP7_75t_)R /\1L /" "$good" > "$scratch/master.def"
expect_fail master "FAIL spare_${group}_nand1 is NAND2x1_ASAP7_75t_L, not NAND2x1_ASAP7_75t_R" \
    check --def "$scratch/master.def"

# Bad map and a DEF cut short
awk -F '\t' -v OFS='\t' -v name="spare_${group}_inv0" '$2 == name { $5 = sprintf("%.3f", $5 + 0.054) } { print }' \
    "$scratch/good.map" > "$scratch/map-moved.map"
expect_fail map-moved "FAIL map has spare_${group}_inv0 x_um [0-9.]+, the DEF [0-9.]+" \
    check --def "$good" --check-map "$scratch/map-moved.map"

head -c $(( $(stat -L -c %s "$good") / 2 )) "$good" > "$scratch/cut.def"
expect_fail cut "FAIL cannot run: .*(has no END|ends before END DESIGN)" check --def "$scratch/cut.def"

# Spares used by an ECO
read -r load < <(python3 - "$good" "$scratch" "$group" <<'EOF'
import math, re, sys
good, scratch, group = sys.argv[1], sys.argv[2], sys.argv[3]
spare = f"spare_{group}_inv0"
text = open(good).read()
head, nets, tail = re.match(r"(.*?^NETS \d+ ;\n)(.*?)(^END NETS.*)", text, re.M | re.S).groups()
place = {name.replace("\\", ""): (master, int(x), int(y)) for name, master, x, y in
         re.findall(r"^ *- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
entries = re.findall(r" *- .*?;\n", nets, re.S)

# The inverter goes in front of the nearest inverter or buffer input
_, x, y = place[spare]
best = None
for index, entry in enumerate(entries):
    if entry.split()[1].startswith("spare_") or "( PIN " in entry:
        continue
    for cell in re.findall(r"\( (\S+) A \)", entry):
        master, cell_x, cell_y = place.get(cell.replace("\\", ""), ("", 0, 0))
        if re.match(r"(INV|BUF)x", master):
            distance = math.hypot(cell_x - x, cell_y - y)
            if best is None or distance < best[0]:
                best = (distance, index, cell)
_, index, cell = best
entries[index] = entries[index].replace(f"( {cell} A )", f"( {spare} A )", 1)
for number, entry in enumerate(entries):
    if entry.split()[1] == f"spare_{group}_low":
        entries[number] = entry.replace(f" ( {spare} A )", "", 1)
entries.append(f"    - eco_{spare} ( {spare} Y ) ( {cell} A ) + USE SIGNAL ;\n")
count = int(re.search(r"^NETS (\d+) ;", head, re.M).group(1))
head = re.sub(r"^NETS \d+ ;", f"NETS {count + 1} ;", head, flags=re.M)
open(f"{scratch}/used.def", "w").write(head + "".join(entries) + tail)
print(cell.replace("\\", ""))
EOF
)
printf '# inverter in front of %s\nspare_%s_inv0\n' "$load" "$group" > "$scratch/used.list"
printf '%s\n%s\n' "$(cat "$scratch/used.list")" "$load" > "$scratch/not-spare.list"
echo "$case: spare_${group}_inv0 wired in front of $load"
expect_pass used check --def "$scratch/used.def" --used "$scratch/used.list" --check-map "$scratch/good.map"

expect_fail unlisted "FAIL spare_${group}_inv0/A is on \S+, not spare_${group}_low" \
    check --def "$scratch/used.def" --check-map "$scratch/good.map"
expect_fail not-spare "FAIL used list \S+ names $load, which is no spare" \
    check --def "$scratch/used.def" --used "$scratch/not-spare.list" --check-map "$scratch/good.map"
awk -v name="spare_${group}_inv0" '$2 == name { $7 += 54 } { print }' "$scratch/used.def" > "$scratch/used-moved.def"
expect_fail used-moved "FAIL map has spare_${group}_inv0 x_um [0-9.]+, the DEF [0-9.]+" \
    check --def "$scratch/used-moved.def" --used "$scratch/used.list" --check-map "$scratch/good.map"
expect_fail used-no-map "FAIL cannot run: --used needs --check-map" \
    check --def "$scratch/used.def" --used "$scratch/used.list"

# Groups further apart than the spacing allows
expect_fail spacing "FAIL spare_[0-9]+ at \([0-9., ]+\) is [0-9.]+ um from its nearest group, spare_[0-9]+ at \([0-9., ]+\), over 20 um" \
    check --def "$good" --max-spacing 20

# The 2.2 top: its map from the 2.1 map and the ECO's used list, and that
# map held to the routed DEF as the hand-off holds it
status=$build/fas_top_status
status_lefs="$lef/asap7_tech_1x_201209.lef $(printf "$lef/asap7sc7p5t_28_%s_1x_220121a.lef " R L SL)
    $build/fas_slice_spare/views/fas_slice.lef $build/fas_sched_spare/views/fas_sched.lef"
top_check() {
    python3 scripts/check_spares.py --kind top --def "$status/8_status.def" --lef $status_lefs "$@"
}
expect_pass good-status top_check --used "$status/8_status_used_spares.txt" --check-map "$status/base_spares.tsv" \
    --map "$scratch/status.map"
expect_pass good-status-map top_check --used "$status/8_status_used_spares.txt" --check-map "$scratch/status.map"

scan=$(grep -m 1 -E '^spare_[0-9]+_scan$' "$status/8_status_used_spares.txt")
unused=$(awk -F '\t' '$9 == "spare" && $3 == "inverter" { print $2; exit }' "$scratch/status.map")
echo "$case: $scan marked spare in the 2.2 map, $unused named as used"
awk -F '\t' -v OFS='\t' -v name="$scan" '$2 == name { $8 = "spare_" $1 "_low"; $9 = "spare"; $10 = "-" } { print }' \
    "$scratch/status.map" > "$scratch/status-used-as-spare.map"
expect_fail status-used-as-spare "FAIL map has $scan use spare, the DEF used" \
    top_check --used "$status/8_status_used_spares.txt" --check-map "$scratch/status-used-as-spare.map"
{ cat "$status/8_status_used_spares.txt"; echo "$unused"; } > "$scratch/status-not-used.list"
expect_fail status-not-used "FAIL used list \S+ names $unused, whose pins are all on spare_[0-9]+_low or open" \
    top_check --used "$scratch/status-not-used.list" --check-map "$status/base_spares.tsv"

exit $failed
