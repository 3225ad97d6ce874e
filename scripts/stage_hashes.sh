#!/usr/bin/env bash
# Stage outputs by content: for every stage of the base flow and of the release 1.1 ECO, the first 16
# hex digits of the SHA-256 and the size in bytes of its database and netlist, one line each, in flow
# order. A stage output that is missing is listed as such, so that two runs' lists line up.
# Usage: scripts/stage_hashes.sh BUILD
set -euo pipefail
build=${1:?usage: scripts/stage_hashes.sh BUILD}
[[ -d $build ]] || { echo "stage_hashes: no folder $build" >&2; exit 1; }

base_stages="synth floorplan scan pdn global_place scan_stitch repair place cts global_route detail_route antenna eco eco_second eco_electrical final"
eco_stages="synth patch route final"

line() {
  local config=$1 stage=$2 file=$3 path=$build/$1/$2/$3
  if [[ -f $path ]]; then
    printf '%-9s %-15s %-10s %s %12d\n' "$config" "$stage" "$file" "$(sha256sum "$path" | cut -c1-16)" "$(stat -c %s "$path")"
  else
    printf '%-9s %-15s %-10s %s\n' "$config" "$stage" "$file" "missing"
  fi
}

for stage in $base_stages; do
  for file in creek.odb creek.v creek.gds; do
    if [[ $file == creek.odb && $stage == synth ]] || [[ $file == creek.gds && $stage != final ]]; then continue; fi
    if [[ $file == creek.v && $stage != synth && $stage != final && $stage != place ]]; then continue; fi
    line creek "$stage" "$file"
  done
done
for stage in $eco_stages; do
  for file in creek.odb creek.v creek.gds; do
    if [[ $file == creek.odb && $stage == synth ]] || [[ $file == creek.gds && $stage != final ]]; then continue; fi
    if [[ $file == creek.v && $stage != synth && $stage != final ]]; then continue; fi
    line creek_eco "$stage" "$file"
  done
done
