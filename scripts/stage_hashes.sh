#!/usr/bin/env bash
# Stage outputs by content: for every stage of the base flow and of the release 1.1 ECO, the first 16
# hex digits of the SHA-256 and the size in bytes of its database and netlist, one line each, in flow
# order. A database is also written as DEF and that hashed (column def): the router fills the
# database's wire tables in thread order, so two databases of one layout can differ as files (seen on
# the ECO's route stage, run 028) while their DEF is equal. A stage output that is missing is listed
# as such, so that two runs' lists line up. GDS files are left out: each holds its write time.
# Usage: scripts/stage_hashes.sh BUILD
set -euo pipefail
build=${1:?usage: scripts/stage_hashes.sh BUILD}
[[ -d $build ]] || { echo "stage_hashes: no folder $build" >&2; exit 1; }
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

base_stages="synth floorplan scan pdn global_place spares scan_stitch repair place cts global_route detail_route antenna eco eco_second eco_electrical antenna_fix final"
eco_stages="synth patch route final"

# DEF of every database, four at a time.
list=()
for stage in $base_stages; do list+=("creek/$stage"); done
for stage in $eco_stages; do list+=("creek_eco/$stage"); done
for entry in "${list[@]}"; do
  if [[ -f $build/$entry/creek.odb ]]; then echo "$entry"; fi
done | xargs -r -P 4 -I{} sh -c 'mkdir -p "$2/$(dirname {})"; env INPUT="$1/{}/creek.odb" OUTPUT="$2/{}.def" \
  openroad -exit -no_init -threads 1 scripts/stage_def.tcl > "$2/{}.log" 2>&1 || echo "stage_hashes: DEF of {} failed, see $2/{}.log" >&2' \
  _ "$build" "$scratch"

status=0
line() {
  local config=$1 stage=$2 file=$3 path=$build/$1/$2/$3 def
  if [[ -f $path ]]; then
    def=""
    if [[ $file == creek.odb ]]; then
      if [[ -s $scratch/$config/$stage.def ]]; then
        def="def $(sha256sum "$scratch/$config/$stage.def" | cut -c1-16)"
      else
        def="def FAILED"; status=1
      fi
    fi
    printf '%-9s %-15s %-10s %s %12d %s\n' "$config" "$stage" "$file" "$(sha256sum "$path" | cut -c1-16)" \
      "$(stat -c %s "$path")" "$def"
  else
    printf '%-9s %-15s %-10s %s\n' "$config" "$stage" "$file" "missing"
  fi
}

for stage in $base_stages; do
  [[ $stage == synth ]] || line creek "$stage" creek.odb
  if [[ $stage == synth || $stage == place || $stage == final ]]; then line creek "$stage" creek.v; fi
done
for stage in $eco_stages; do
  [[ $stage == synth ]] || line creek_eco "$stage" creek.odb
  if [[ $stage == synth || $stage == final ]]; then line creek_eco "$stage" creek.v; fi
done
exit $status
