#!/usr/bin/env bash
# Usage: scripts/strict_antenna.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck in the stricter reading for nets across a hardened block: at each
# metal and via step, a gate counts as protected only by a diffusion (a diode or a driver)
# that the layers up to that step already join, and the limit without a diode (200) holds.
# The kit's deck as shipped takes a driver that only a higher metal joins as protection at
# every step, so a gate inside a slice behind a long top-level wire passes it. The deck is
# the kit's own antenna.drc with three substitutions, made here into OUT_DIR and checked;
# any marker of an Ant.b or Ant.d rule, or of the deck's other antenna rules, fails.
set -uo pipefail

usage() {
    [ $# -gt 0 ] && echo "strict_antenna: $*" >&2
    sed -n '2p' "$0" | sed 's/^# //' >&2
    exit 2
}

[ $# -eq 3 ] || usage "three arguments"
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
mkdir -p "$out"
report=$out/strict_antenna.txt
: > "$report"

finish() {
    echo "$1" | tee -a "$report"
    [ "${1%% *}" = PASS ] && exit 0
    exit 1
}

[ -s "$gds" ] || finish "FAIL strict_antenna: no GDS $gds"
[ -n "${PDK_ROOT:-}" ] || finish "FAIL strict_antenna: PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || finish "FAIL strict_antenna: no antenna deck in $deck_dir"
command -v klayout > /dev/null || finish "FAIL strict_antenna: no klayout"

# the stricter deck
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
for changed in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -qF "$changed" "$deck" || finish "FAIL strict_antenna: the kit's deck has changed, '$changed' not made"
done

lyrdb=$out/strict_antenna.lyrdb
rm -f "$lyrdb"
timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$lyrdb" > "$out/strict_antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || finish "FAIL strict_antenna: klayout ended with status $status, see $out/strict_antenna.log"
[ -s "$lyrdb" ] || finish "FAIL strict_antenna: no report $lyrdb"

# markers by rule, with the worst cumulative ratio of each marker
python3 - "$lyrdb" >> "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule and rule.startswith("Ant.b") for rule in rules):
    print("unparsed: no Ant.b rule in the report")
    sys.exit(0)
items = root.find("items")
count = 0
for item in ([] if items is None else items.findall("item")):
    rule = (item.findtext("category") or "").strip("'")
    ratios = {}
    place = ""
    for value in item.iter("value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:") and not place:
            place = text.split(";")[0].replace("polygon: (", "")
    cumulative = {name: value for name, value in ratios.items() if name.startswith("sum_") or name == "m1_ratio"}
    worst = max(cumulative.items(), key=lambda entry: entry[1]) if cumulative else ("-", float("nan"))
    print(f"marker {rule} at {place} worst {worst[0]} {worst[1]:.1f}")
    count += 1
print(f"markers {count}")
EOF
grep -q '^unparsed' "$report" && finish "FAIL strict_antenna: $(grep -m1 '^unparsed' "$report")"
markers=$(awk '$1 == "markers" { print $2 }' "$report")
[[ "$markers" =~ ^[0-9]+$ ]] || finish "FAIL strict_antenna: no marker count"
[ "$markers" -eq 0 ] || finish "FAIL strict_antenna $top: $markers markers (limit 200 without a diode joined below each step)"
finish "PASS strict_antenna $top: no marker"
