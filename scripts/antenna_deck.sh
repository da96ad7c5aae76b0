#!/usr/bin/env bash
# The kit's own antenna rule deck on one GDS: antenna_deck.sh GDS TOPCELL REPORT_STEM.
# Any marker fails, and so does a run that ends without its report.
set -uo pipefail

# klayout resolves the report against the GDS's folder, so both paths are made absolute
gds=$(realpath -m "$1")
top=$2
stem=$(realpath -m "$3")
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

fail() {
  echo "antenna_deck: FAIL $*"
  exit 1
}

[ -f "$deck" ] || fail "no rule deck $deck"

# ANTENNA_STRICT=1 credits a diffusion only at the layers that already join it to the gate,
# through a copy of the deck made at run time next to the report.
if [ "${ANTENNA_STRICT:-0}" = 1 ]; then
  rules=$(dirname "$deck")
  mkdir -p "$(dirname "$stem")"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$deck" > "$stem.drc"
  deck=$stem.drc
fi
[ -f "$gds" ] || fail "no GDS $gds"
mkdir -p "$(dirname "$stem")"
rm -f "$stem.lyrdb"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$stem.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$stem.log" 2>&1 || fail "deck stopped, see $stem.log"
[ -s "$stem.lyrdb" ] || fail "no report $stem.lyrdb"

# markers by rule
python3 - "$stem.lyrdb" "$top" <<'PY' || exit 1
import sys
import xml.etree.ElementTree as ET
from collections import Counter

try:
    root = ET.parse(sys.argv[1]).getroot()
except ET.ParseError as error:
    print(f"antenna_deck: FAIL report unreadable: {error}")
    sys.exit(1)
if root.find("categories") is None:
    print("antenna_deck: FAIL report has no rule list")
    sys.exit(1)
markers = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"  {rule:20s} {count}")
total = sum(markers.values())
verdict = "PASS" if total == 0 else "FAIL"
print(f"antenna_deck: {verdict} {sys.argv[2]}: {total} markers, report {sys.argv[1]}")
sys.exit(0 if total == 0 else 1)
PY
