#!/usr/bin/env bash
# Splice of a metal-only ECO's routed nets (scripts/def_splice.py, run by the
# 2.2 top's route rule) on bad copies of the router's DEF of release 2.2,
# derived into the scratch folder:
#   missing-net  the router's DEF without the entry of one changed net
#   no-wires     the router's DEF with one changed net's connections but none of its wires
#   lost-wire    the router's DEF with one wire missing that a changed net kept from 2.1
# The router's DEF as built must splice into a DEF equal to the routed 2.2 top.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/def_splice
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=def_splice
source tests/cases/common.sh

status=$build/fas_top_status
splice() {
    python3 scripts/def_splice.py --patched "$status/8_status_edit.def" --nets "$status/8_status_changed_nets.txt" \
        --lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" "$@"
}

# Good run, against the routed top
expect_pass good splice --routed "$status/8_status_routed_nets.def" --out "$scratch/good.def"
if ! cmp -s "$scratch/good.def" "$status/8_status.def"; then
    echo "$case/good: the spliced DEF differs from $status/8_status.def"
    failed=1
fi

# The changed net with the most wire segments
read -r net < <(python3 - "$status/8_status_routed_nets.def" "$status/8_status_changed_nets.txt" "$scratch" <<'EOF'
import re, sys
routed, names, scratch = sys.argv[1:]
changed = set(open(names).read().split())
text = open(routed).read()
head, nets, tail = re.match(r"(.*?^NETS (\d+) ;\n)(.*?)(^END NETS.*)", text, re.M | re.S).group(1, 3, 4)
entries = re.findall(r" *- .*?;\n", nets, re.S)
name = max((entry for entry in entries if entry.split()[1] in changed), key=lambda entry: entry.count("NEW")).split()[1]
count = int(re.search(r"^NETS (\d+) ;", head, re.M).group(1))

kept = [entry for entry in entries if entry.split()[1] != name]
open(f"{scratch}/missing-net.def", "w").write(
    re.sub(r"^NETS \d+ ;", f"NETS {count - 1} ;", head, flags=re.M) + "".join(kept) + tail)

bare = [entry.split(" + ROUTED")[0].rstrip() + " ;\n" if entry.split()[1] == name else entry for entry in entries]
open(f"{scratch}/no-wires.def", "w").write(head + "".join(bare) + tail)

# The kept wire: the first wire of the patched DEF's entry for that net, taken
# out of its routed entry
patched = open(sys.argv[2].replace("8_status_changed_nets.txt", "8_status_edit.def")).read()
old = re.search(rf"^ *- {re.escape(name)} .*?;\n", patched, re.M | re.S).group(0)
wire = re.search(r"(?:ROUTED|NEW) (M\d \( \d+ \d+ \) \( [\d*]+ [\d*]+ \))", old).group(1)
lost = [entry.replace("NEW " + wire + "\n", "", 1) if entry.split()[1] == name else entry for entry in entries]
if lost == entries:
    raise SystemExit(f"def_splice case: wire {wire} of {name} not found as a NEW line")
open(f"{scratch}/lost-wire.def", "w").write(head + "".join(lost) + tail)
print(name)
EOF
)
echo "$case: net $net taken out and stripped of its wires"

# Bad router's DEFs
expect_fail missing-net "def_splice: net $net is missing from $scratch/missing-net.def" \
    splice --routed "$scratch/missing-net.def" --out "$scratch/missing-net-out.def"
expect_fail no-wires "def_splice: net $net was not routed" \
    splice --routed "$scratch/no-wires.def" --out "$scratch/no-wires-out.def"
expect_fail lost-wire "def_splice: net $net lost 1 of its wires in routing" \
    splice --routed "$scratch/lost-wire.def" --out "$scratch/lost-wire-out.def"
for name in missing-net no-wires lost-wire; do
    if [ -e "$scratch/$name-out.def" ]; then
        echo "$case/$name: a spliced DEF was written all the same"
        failed=1
    fi
done

exit $failed
