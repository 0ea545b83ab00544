#!/bin/sh
# Stricter antenna probe on a GDS of the block (not a sign-off check).
#
# The kit's antenna deck decides whether a gate has a protection diode from
# the whole net, so a driver's diffusion that only a higher metal joins still
# protects the lower metals' antenna in its count. This probe writes a run-time
# copy of the deck under OUT in which a diode counts for a layer's ratio only
# once that layer joins it, and with no diode flag for the cumulative rules,
# then runs it on the GDS. The deck is generated here at each run; no file of
# the kit is kept in the project.
#
#   scripts/strict_antenna.sh GDS TOPCELL OUT
#
# Writes OUT/strict_antenna.drc, OUT/strict_antenna.lyrdb, OUT/strict_antenna.log
# and OUT/strict_antenna.txt (markers per rule). Exits 1 when the run or its
# report fails or any marker is found, 0 only when the report holds no marker.
set -u
gds=$1; top=$2; out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# klayout reads a relative report path from the GDS's folder: make both absolute.
out=$(cd "$out" && pwd -P)
case $gds in /*) ;; *) gds=$(pwd -P)/$gds ;; esac
rm -f "$out/strict_antenna.lyrdb" "$out/strict_antenna.txt"
[ -f "$gds" ] || { echo "strict antenna: FAIL, no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "strict antenna: FAIL, no deck in $deck_dir"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
# The three edits must each have taken, or the copy is the kit's own deck.
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$pattern" "$out/strict_antenna.drc" || { echo "strict antenna: FAIL, deck edit missing: $pattern"; exit 1; }
done
start=$(date +%s)
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/strict_antenna.lyrdb" \
  > "$out/strict_antenna.log" 2>&1
status=$?
echo "strict antenna: klayout exit $status after $(( $(date +%s) - start )) s, log $out/strict_antenna.log"
[ $status -eq 0 ] && [ -f "$out/strict_antenna.lyrdb" ] || { echo "strict antenna: FAIL, no report"; exit 1; }
python3 - "$out/strict_antenna.lyrdb" > "$out/strict_antenna.txt" <<'EOF' || { cat "$out/strict_antenna.txt"; echo "strict antenna: FAIL, report not read"; exit 1; }
import collections, sys, xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
rules = [c.findtext('name') for c in root.iter('category')]
if not rules:
    sys.exit('no rule categories in the report')
count = collections.Counter(i.findtext('category').strip("'") for i in root.find('items').iter('item'))
print(f'rules in report: {len(rules)}')
for rule in sorted(count):
    print(f'{rule}: {count[rule]} markers')
print(f'markers: {sum(count.values())}')
EOF
cat "$out/strict_antenna.txt"
markers=$(sed -n 's/^markers: //p' "$out/strict_antenna.txt")
[ "$markers" = 0 ] && { echo "strict antenna: no marker"; exit 0; }
echo "strict antenna: $markers markers"; exit 1
