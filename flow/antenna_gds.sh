#!/bin/bash
# ---------------------------------------------------------------------------
# antenna_gds.sh : antenna rules on a GDS with the metal and gates of macros
# ---------------------------------------------------------------------------
# Usage: antenna_gds.sh GDS TOPCELL OUT_DIR [THREADS]
#
# The sign-off antenna check reads check_antennas on the database, which sees
# neither the gates nor the metal inside the tile and memory macros. This
# check runs the kit's antenna deck on the GDS, where they are drawn, with
# three changes made at run time to a copy in OUT_DIR:
#   - every net is held to the ratio without a protection diode (Ant.b, Ant.d)
#   - at each layer, a diode or driver counts only if the metal up to that
#     layer joins it to the gate, so a ratio is summed from each layer's own
#     joined metal
# The kit's deck takes a diode joined by any layer as protecting every layer.
# The check fails on any marker, on a change that did not apply, on a deck
# that did not finish and on a report without its rule sections.
set -u
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "antenna-gds: FAIL, $*"; exit 1; }

[ -s "$gds" ] || fail "$gds is missing or empty"
[ -s "$deck_dir/antenna.drc" ] || fail "the kit's deck $deck_dir/antenna.drc is missing"
command -v klayout > /dev/null || fail "klayout is not on PATH"
mkdir -p "$out"
# klayout takes a relative path from the deck's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna.rpt"

# Each change must match the kit's text exactly once or the stated number of
# times, so that a changed kit stops the check instead of loosening it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
count() { grep -cF -- "$1" "$out/strict.drc"; }
[ "$(count "put('has_diode', 0)")" = 1 ] || fail "the diode flag was not cleared in the deck copy"
[ "$(count '{ "d" => diode, var =>')" = 1 ] || fail "the diode layer was not added to the layer ratios"
[ "$(count 'area(d) > 0.16 ? 0 : area(#{var})')" = 1 ] || fail "the layer ratios were not made to count joined diodes only"
[ "$(count "script_dir = '$deck_dir'")" = 1 ] || fail "the deck copy does not name the kit's rule folder"

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
echo "antenna-gds: deck ran $(( $(date +%s) - start )) s with $threads threads, exit status $status"
[ $status = 0 ] || { tail -n 5 "$out/antenna.log"; fail "klayout ended with status $status"; }
# klayout can end with status 0 after an error while writing the report
if grep -q "ERROR" "$out/antenna.log"; then
    grep -m 3 "ERROR" "$out/antenna.log"
    fail "the deck's log holds an error"
fi
[ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report"
grep -q "Executing Ant.f_TopVia2" "$out/antenna.log" && grep -q "Executing rule Ant.i" "$out/antenna.log" || \
    fail "the deck's log does not reach the last via rule"
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$gds" > "$out/antenna.rpt"
status=$?
cat "$out/antenna.rpt"
exit $status
