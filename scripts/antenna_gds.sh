#!/usr/bin/env bash
# ANTENNA RATIOS ON THE GDS
# Usage: scripts/antenna_gds.sh GDS TOPCELL OUTDIR
#
# check_antennas judges the routed database from the LEF, where an SRAM pin is a gate area without the
# macro's own wire, and the kit's antenna deck counts a driver or diode on a net at every layer even
# where only a higher metal joins it. This check runs a run-time copy of the kit's deck, edited so
# that a diode or driver protects a layer only where the metal up to that layer joins it, and with no
# relief for diodes (the Ant.b limit at every layer). It reads the whole GDS, the SRAMs' own metal and
# gates included. Any marker fails the check, and so does a deck that cannot be edited, a run that
# stops, or a report that is missing or cannot be read.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1; top=$2; out=$3
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.txt"
test -s "$gds" || { echo "antenna_gds: FAILED: no GDS $gds"; exit 1; }
test -s "$deck_dir/antenna.drc" || { echo "antenna_gds: FAILED: no kit deck in $deck_dir"; exit 1; }

# The three edits: no diode flag, a diode term for every metal layer, and a layer's ratio zero only
# where a diode or driver of more than 0.16 um2 is joined up to that layer. Each must match.
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' '^ *script_dir = '; do
  count=$(grep -c -- "$pattern" "$deck_dir/antenna.drc" || true)
  if [ "$count" != 1 ]; then
    echo "antenna_gds: FAILED: the kit deck has $count lines with '$pattern', the edit expects 1"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
     -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="${THREADS:-4}" > "$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  echo "antenna_gds: FAILED: the deck stopped, see $out/klayout.log"
  exit 1
fi
echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_gds_report.py" "$out/antenna.lyrdb" "$out/antenna.txt"
