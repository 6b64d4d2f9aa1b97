#!/usr/bin/env bash
# Version cell check (scripts/check_version.py) on netlists with ID[7:0]
# folded into the read mux, and on bad copies of the 2.1 top's synthesized
# netlist and of a DEF, derived into the scratch folder:
#   folded         the 2.0 top's synthesized netlist, where ID[7:0] = 0x01 is a constant of the read mux
#   folded-routed  the 2.0 top's routed netlist after its hold ECO (7_eco.v), the same
#   open           the 2.1 netlist with bit 3's cell left in place on a net that nothing reads, and
#                  a new tie-low cell in its place on the read mux
#   swapped        the 2.1 netlist with the nets of bits 1 and 2 swapped between their cells
#   cut            the 2.1 netlist cut at half its size, as a write that died leaves it
#   no-partner     the good DEF without version_partner_3
#   apart          the good DEF with version_partner_5 one site (0.054 um) further east
#   map-moved      the map written from the good DEF, with bit 6's cell one site further east
#   flipped-0x01   the routed 2.1 netlist and DEF with bit 1 moved to version_partner_1, read as ID 0x01
#   both           the same flip with bit 1's cell still driving a net of its own (version_open_1)
#   both-def       the flipped netlist with a DEF in which bit 1's cell also drives version_open_1
# The good DEF is the 2.0 top's routed DEF with the eight version cells and
# their partners added in the row above the read-data flop of bit 0, each
# partner abutting its cell on the east as the layout places it, and each
# cell on a net of its own. The flipped files are the routed 2.1 top's
# netlist and DEF with bit 1's read-mux net moved from the cell to its
# partner, which must pass as ID 0x03. Their routing is left as it was,
# because the check reads only the connections.

set -u
build=${BUILD:-build}
scratch=${CASES_SCRATCH:-build/scratch-cases}/version
rm -rf "$scratch" && mkdir -p "$scratch"
failed=0
case=version
source tests/cases/common.sh

good=$build/fas_top_spare/synth/fas_top.v
lef=$FLOW_HOME/platforms/asap7/lef
lefs=(--lef $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef)

# Good netlist
expect_pass good python3 scripts/check_version.py "$good"

# Netlists of release 2.0
expect_fail folded "bit 0 +u_ahb\.ahb_hrdata\[0\]\S* +u_ahb\.u_version\S+ +FAIL +missing; the cone of D has [0-9]+ cells, 0 ties" \
    python3 scripts/check_version.py "$build/fas_top_narrow/synth/fas_top.v"
expect_fail folded-routed "bit 0 +u_ahb\.ahb_hrdata\[0\]\S* +u_ahb\.u_version\S+ +FAIL +missing; the cone of D has [0-9]+ cells, 0 ties" \
    python3 scripts/check_version.py "$build/fas_top_narrow/7_eco.v"

# Bad copies of the good netlist
python3 - "$good" "$scratch" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()

def output_net(bit):
    found = re.search(r"(TIE(?:HI|LO)x1_ASAP7_75t_R \\u_ahb\.u_version\.gen_bit\[%d\]\.gen_tie\.u_cell\s+\(\s*\.[HL]\()([^)\s]+)(\s*\))" % bit, text)
    return found

cell = output_net(3)
net = cell.group(2)
opened = text[:cell.start(2)] + "version_open_3" + text[cell.end(2):]
opened = opened.replace("  wire " + net + ";", "  wire " + net + ";\n  wire version_open_3;", 1)
opened = opened.replace("endmodule", "  TIELOx1_ASAP7_75t_R folded_3 (\n    .L(" + net + ")\n  );\nendmodule", 1)
open(sys.argv[2] + "/open.v", "w").write(opened)

one, two = output_net(1), output_net(2)
swapped = (text[:one.start(2)] + two.group(2) + text[one.end(2):two.start(2)] + one.group(2) + text[two.end(2):])
open(sys.argv[2] + "/swapped.v", "w").write(swapped)
EOF
expect_fail open "bit 3 +\S+ +u_ahb\.u_version\.gen_bit\[3\]\S+ +FAIL +not in the cone of D \([0-9]+ cells, 1 ties\)" \
    python3 scripts/check_version.py "$scratch/open.v"
expect_fail swapped "bit 2 +\S+ +u_ahb\.u_version\.gen_bit\[2\]\S+ +FAIL +not in the cone of D" \
    python3 scripts/check_version.py "$scratch/swapped.v"

head -c $(( $(stat -c %s "$good") / 2 )) "$good" > "$scratch/cut.v"
expect_fail cut "version cells: cannot run: .*cut\.v: module fas_top has no endmodule" \
    python3 scripts/check_version.py "$scratch/cut.v"

# Good DEF
awk -v cells="$(grep -m 1 -o 'u_ahb\.ahb_hrdata\\\[0\\\]\S* SDFHx1_ASAP7_75t_R + \(PLACED\|FIXED\) ( [0-9]* [0-9]* )' \
        "$build/fas_top_narrow/7_eco.def")" '
    BEGIN { split(cells, place, " "); x = place[6]; y = place[7] + 270 }
    /^COMPONENTS / {
        print "COMPONENTS", $2 + 16, ";"
        for (bit = 0; bit < 8; bit++) {
            high = (bit == 0) ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"
            low = (bit == 0) ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"
            printf "    - u_ahb.u_version.gen_bit\\[%d\\].gen_tie.u_cell %s + FIXED ( %d %d ) N ;\n", bit, high, x + 648 * bit, y
            printf "    - version_partner_%d %s + FIXED ( %d %d ) N ;\n", bit, low, x + 648 * bit + 162, y
        }
        next
    }
    /^NETS / {
        print "NETS", $2 + 8, ";"
        for (bit = 0; bit < 8; bit++)
            printf "    - version_id_%d ( u_ahb.u_version.gen_bit\\[%d\\].gen_tie.u_cell %s ) + USE SIGNAL ;\n", \
                bit, bit, (bit == 0) ? "H" : "L"
        next
    }
    { print }' "$build/fas_top_narrow/7_eco.def" > "$scratch/good.def"
expect_pass good-def python3 scripts/check_version.py "$good" --def "$scratch/good.def" "${lefs[@]}"

# Bad DEFs
grep -v "^    - version_partner_3 " "$scratch/good.def" > "$scratch/no-partner.def"
expect_fail no-partner "bit 3 +version cell at \S+ \S+ +version_partner_3 +FAIL +missing" \
    python3 scripts/check_version.py "$good" --def "$scratch/no-partner.def" "${lefs[@]}"

awk '$2 == "version_partner_5" { $7 = $7 + 54 } { print }' "$scratch/good.def" > "$scratch/apart.def"
expect_fail apart "bit 5 +version cell at \S+ \S+ +version_partner_5 +FAIL +not beside it, at x [0-9.]+" \
    python3 scripts/check_version.py "$good" --def "$scratch/apart.def" "${lefs[@]}"

# Maps for the hand-off
expect_pass good-map python3 scripts/check_version.py "$good" --def "$scratch/good.def" "${lefs[@]}" --map "$scratch/good.tsv"
awk -F '\t' -v OFS='\t' '$1 == 6 && $3 == "version" { $6 = sprintf("%.3f", $6 + 0.054) } { print }' \
    "$scratch/good.tsv" > "$scratch/map-moved.tsv"
expect_fail map-moved "map \S+map-moved\.tsv: FAIL +differs from the DEF" \
    python3 scripts/check_version.py "$good" --def "$scratch/good.def" "${lefs[@]}" --check-map "$scratch/map-moved.tsv"

# Bit 1 flipped in the routed layout
routed=$build/fas_top_spare
expect_pass good-routed python3 scripts/check_version.py "$routed/7_eco.v" --def "$routed/7_eco.def" "${lefs[@]}"
python3 - "$routed" "$scratch" <<'EOF' || { echo "$case: the flipped files cannot be derived from $routed"; exit 1; }
import re, sys
netlist = open(sys.argv[1] + "/7_eco.v").read()
layout = open(sys.argv[1] + "/7_eco.def").read()
cell = "u_ahb.u_version.gen_bit[1].gen_tie.u_cell"

# Netlist: the cell's net onto the partner
found = re.search(r"TIE(?:HI|LO)x1_ASAP7_75t_R \\%s\s+\(\s*\.([HL])\(([^)\s]+)\)\s*\)" % re.escape(cell), netlist)
cell_pin, net = found.group(1), found.group(2)
partner = re.search(r"TIE(HI|LO)x1_ASAP7_75t_R version_partner_1\s*\(\s*\)", netlist)
pin = "H" if partner.group(1) == "HI" else "L"
assert partner.start() > found.end()
flipped = (netlist[:found.start(2)] + netlist[found.end(2):partner.start()]
           + partner.group()[:-1] + f".{pin}({net}))" + netlist[partner.end():])
open(sys.argv[2] + "/flipped.v", "w").write(flipped)
both = (flipped[:found.start(2)] + "version_open_1" + flipped[found.start(2):])
both = re.sub(r"^(\s*)wire %s;" % re.escape(net), r"\g<0>\n\1wire version_open_1;", both, count=1, flags=re.M)
assert "wire version_open_1" in both
open(sys.argv[2] + "/both.v", "w").write(both)

# DEF: the same move in the net's connections
old = "( %s %s )" % (cell.replace("[", "\\[").replace("]", "\\]"), cell_pin)
assert layout.count(old) == 1
flipped = layout.replace(old, f"( version_partner_1 {pin} )")
open(sys.argv[2] + "/flipped.def", "w").write(flipped)
count = re.search(r"^NETS (\d+) ;", flipped, re.M)
both = (flipped[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n    - version_open_1 {old} + USE SIGNAL ;"
        + flipped[count.end():])
open(sys.argv[2] + "/both.def", "w").write(both)
EOF
expect_pass flipped python3 scripts/check_version.py "$scratch/flipped.v" --def "$scratch/flipped.def" "${lefs[@]}" \
    --version 0x03
expect_fail flipped-0x01 "bit 1 +\S+ +version_partner_1 +FAIL +partner TIEHIx1_ASAP7_75t_R drives it, not TIELO" \
    python3 scripts/check_version.py "$scratch/flipped.v" --def "$scratch/flipped.def" "${lefs[@]}"
expect_fail both "bit 1 +\S+ +version_partner_1 +FAIL +partner \S+ drives it, and u_ahb\.u_version\.gen_bit\[1\]\S+ drives version_open_1" \
    python3 scripts/check_version.py "$scratch/both.v" --def "$scratch/both.def" "${lefs[@]}" --version 0x03
expect_fail both-def "bit 1 +version cell at \S+ \S+ +version_partner_1 +FAIL +both drive nets \(version_open_1, \S+\)" \
    python3 scripts/check_version.py "$scratch/flipped.v" --def "$scratch/both.def" "${lefs[@]}" --version 0x03

exit $failed
