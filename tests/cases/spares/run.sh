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

exit $failed
