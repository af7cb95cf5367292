#!/bin/sh
# ---------------------------------------------------------------
# run.sh  Antenna ratios measured on the GDS, macros included
# ---------------------------------------------------------------
# Usage: tests/antenna/run.sh GDS TOPCELL WORKDIR [THREADS]
#
# The sign-off's antenna check reads the routed database, which knows of an
# SRAM only its LEF. This check reads the GDS, with the SRAMs' own metal and
# gates. It runs the kit's antenna deck with three edits made at run time
# into WORKDIR (the deck itself is read where the kit lies):
#   1. the net-wide diode flag is always 0, so that every net is held to
#      the ratio without a diode (Ant.b, Ant.d);
#   2. each layer's ratio also collects the diffusion joined on that net;
#   3. a layer's ratio is 0 only when diffusion of more than 0.16 um2 (a
#      driver or a diode) is joined to the gate through the metal up to
#      that layer.
# A driver or diode thus counts only from the metal layer that joins it.
# tests/antenna/summary.py reads the report and fails on any marker, on a
# missing rule or on a report that it cannot read.
set -eu

gds=$1
top=$2
work=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -s "$gds" ] || { echo "antenna: missing GDS $gds"; exit 1; }
[ -s "$deck_dir/antenna.drc" ] || { echo "antenna: missing deck $deck_dir/antenna.drc"; exit 1; }
command -v klayout > /dev/null || { echo "antenna: klayout not found"; exit 1; }
mkdir -p "$work"
# KLayout takes a relative report path from the layout's folder
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$work/antenna.lyrdb" "$work/strict.drc"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$work/strict.drc"

# Each edit must have taken exactly once, or the deck is not the one meant
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    count=$(grep -cF "$pattern" "$work/strict.drc" || true)
    [ "$count" -eq 1 ] || { echo "antenna: edit '$pattern' found $count times in $work/strict.drc"; exit 1; }
done

echo "antenna: $gds, top $top, $threads threads"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/klayout.log" 2>&1 \
    || { tail -20 "$work/klayout.log"; echo "antenna: klayout failed, see $work/klayout.log"; exit 1; }
# KLayout ends with status 0 when the report cannot be written
if grep -q '^ERROR' "$work/klayout.log"; then
    grep -m3 '^ERROR' "$work/klayout.log"
    echo "antenna: klayout reported an error, see $work/klayout.log"
    exit 1
fi
status=0
python3 tests/antenna/summary.py "$work/antenna.lyrdb" "$work/klayout.log" > "$work/summary.txt" 2>&1 || status=$?
cat "$work/summary.txt"
exit $status
