#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "power: FAIL $*" >&2
  exit 1
}

# ARGUMENTS
[[ $# -ge 2 ]] || fail "usage: scripts/power_ratio.sh DATABASE NETLIST [--out DIR]" \
  "[--spef FILE | --placement-parasitics] [--corners LIST] [--limit PERCENT]"
database=$(realpath -m "$1")
netlist=$(realpath -m "$2")
shift 2
out=$(dirname "$database")/../power
parasitics=extract
spef=""
corners="slow typ fast"
limit=15
while [[ $# -gt 0 ]]; do
  [[ $1 == --placement-parasitics || $# -ge 2 ]] || fail "option $1 needs a value"
  case $1 in
    --out) out=$2; shift 2 ;;
    --spef) parasitics=spef; spef=$(realpath -m "$2"); shift 2 ;;
    --placement-parasitics) parasitics=placement; shift ;;
    --corners) corners=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
mkdir -p "$out"
out=$(realpath "$out")
sim=$out/sim
mkdir -p "$sim"

cd "$(dirname "$0")/.."
root=$PWD
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=${THREADS:-3}
# The design description names the bench; release 1.1 passes its patched copy's.
design_json=${DESIGN_JSON:-design.json}
[[ -r $design_json ]] || fail "cannot read $design_json"
export FLOW_HOME PDK_ROOT

# INPUTS
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for tool in verilator yosys openroad python3 jq; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
models=()
for macro in $(jq -r '.macros[]' "$design_json"); do
  models+=("$sram_models/$macro.v")
done
models+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
bench=()
for file in $(jq -r '.bench.files[]' "$design_json"); do
  bench+=("$root/$file")
done
includes=()
for folder in $(jq -r '(.bench.inc // [])[]' "$design_json"); do
  includes+=("-I$root/$folder")
done
for file in "$database" "$netlist" "$cell_liberty" "${models[@]}" "${bench[@]}" tb/power/power_probe.sv tb/power/clock_gate_cells.v; do
  [[ -r $file ]] || fail "cannot read $file"
done
if [[ $parasitics == spef ]]; then
  [[ -r $spef ]] || fail "cannot read $spef"
fi
period_ns=$(jq -r '.clocks[0].period_ns' "$design_json")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design_json")

started=$(date +%s)
step() {
  echo "power: $1 ($(( $(date +%s) - started )) s)"
}

# CELL MODELS
# Functions and registers of the standard cells come from Liberty, with no delay. The kit's own
# models need their specify blocks to connect the delayed inputs, which Verilator does not support.
step "cell models from $(basename "$cell_liberty")"
yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $sim/cells.v" > "$sim/cells.log" 2>&1 \
  || fail "yosys could not write cell models, see $sim/cells.log"
python3 scripts/power_ratio.py probe --netlist "$netlist" --bind "$sim/probe_bind.sv" --nets "$sim/nets.txt" \
  || fail "netlist could not be read"

# SIMULATION BUILD
# The bench's tests become one coroutine that cannot be split. At -O1 that file alone compiles for
# over ten minutes and at -O0 in under two, while the simulation runs about three times slower.
step "building the gate-level bench"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-assign 0 --x-initial 0 --top-module "$(jq -r '.bench.top' "$design_json")" \
  -o bench --Mdir "$sim/obj" -j "$THREADS" --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${includes[@]}" \
  "$sim/cells.v" "$root/tb/power/clock_gate_cells.v" "${models[@]}" "$netlist" "${bench[@]}" \
  "$root/tb/power/power_probe.sv" "$sim/probe_bind.sv" > "$sim/build.log" 2>&1 \
  || { tail -n 20 "$sim/build.log"; fail "gate-level bench did not build, see $sim/build.log"; }

# WORKLOAD
# The first run finds the windows, and the second counts the activity inside them.
run_bench() {
  local log=$1
  shift
  "$sim/obj/bench" +test=workload "$@" +period_ns="$period_ns" > "$log" 2>&1 || fail "bench crashed, see $log"
  grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|^ERROR' "$log" || fail "workload did not pass on the netlist, see $log"
}

figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$1")
  [[ -n $value ]] || fail "no FIGURE $2 in $1"
  echo "$value"
}

rm -f "$sim/windows.log" "$sim/activity.log" "$sim/counts.txt" "$out/load.saif" "$out/idle.saif"
step "workload run 1, windows"
run_bench "$sim/windows.log"
windows() {
  local name
  local values=()
  for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
    values+=("$(figure "$1" $name)") || exit 1
  done
  echo "${values[0]},${values[1]} ${values[2]},${values[3]}"
}
read -r load idle <<< "$(windows "$sim/windows.log")"
[[ -n $idle ]] || fail "no windows in $sim/windows.log"

step "workload run 2, activity of load $load ns and idle $idle ns"
run_bench "$sim/activity.log" +power_out="$sim/counts.txt" +power_load="$load" +power_idle="$idle"
[[ $(windows "$sim/activity.log") == "$load $idle" ]] || fail "the second run moved the windows"
python3 scripts/power_ratio.py saif --netlist "$netlist" --nets "$sim/nets.txt" --counts "$sim/counts.txt" \
  --load "$out/load.saif" --idle "$out/idle.saif" || fail "activity could not be written"

# POWER
# One corner a session, each on one thread, all at once.
step "power at the $corners corners, parasitics: $parasitics"
pids=()
results=()
for corner in $corners; do
  rm -f "$out/power_$corner.txt"
  results+=("$out/power_$corner.txt")
  env CORNER="$corner" STAGE_DIR="$out" THREADS=1 INPUT="$database" PARASITICS="$parasitics" SPEF="$spef" \
    SAIF_LOAD="$out/load.saif" SAIF_IDLE="$out/idle.saif" \
    openroad -exit -no_init -threads 1 scripts/power_ratio.tcl > "$out/power_$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "power: openroad failed at the $(echo $corners | cut -d' ' -f$((index + 1))) corner, see $out/power_*.log" >&2
    status=1
  fi
done
step "done"

echo
echo "Parasitics: $(awk '$1 == "parasitics" {$1 = ""; print substr($0, 2); exit}' "${results[0]}" 2> /dev/null || echo none)"
echo "Windows (ns): load $load, idle $idle, sclk period $period_ns ns"
python3 scripts/power_ratio.py table --limit "$limit" --corners $corners --results "${results[@]}" | tee "$out/power_ratio.txt" \
  || status=1
exit $status
