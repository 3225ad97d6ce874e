#!/usr/bin/env bash
set -uo pipefail

usage="usage: $0 [--self-test] NETLIST CHAINS OUT_DIR"
self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi
if [[ $# -ne 3 ]]; then
  echo "$usage" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/.."
mkdir -p "$out"

design_json=${DESIGN_JSON:-design.json}
seconds=${SCAN_SHIFT_SECONDS:-300}
bench=tb/scan/scan_shift_tb.sv

# TOOLS
missing=""
for tool in iverilog vvp python3 jq timeout; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
setup_problem=""
if [[ -n $missing ]]; then
  setup_problem="not found:$missing"
else
  version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
  if [[ ${version:-0} -lt 13 ]]; then
    setup_problem="iverilog ${version:-of unknown version} found, 13 or later needed"
  fi
fi

# KIT MODELS
# The macro views simulate only with FUNCTIONAL defined, and their cores sit in separate files.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$cells"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
if [[ -z $setup_problem ]]; then
  if [[ -f $design_json ]]; then
    for macro in $(jq -r '.macros[]' "$design_json"); do
      models+=("$kit/sg13g2_sram/verilog/$macro.v")
    done
  else
    setup_problem="$design_json not found"
  fi
fi

# simulate NAME NETLIST CHAINS: writes the chain include and flop delays, compiles and runs the bench.
simulate() {
  local name=$1
  local netlist=$2
  local chains=$3
  local dir=$out/$name
  local log=$dir/sim.log
  mkdir -p "$dir"
  if [[ -n $setup_problem ]]; then
    echo "FAIL $name: $setup_problem"
    return 1
  fi
  local file
  for file in "$bench" "$netlist" "$chains" "${models[@]}"; do
    if [[ ! -f $file ]]; then
      echo "FAIL $name: $file not found"
      return 1
    fi
  done

  if ! python3 scripts/scan_shift.py bench "$netlist" "$chains" "$cells" "$dir" > "$dir/bench.log" 2>&1; then
    echo "FAIL $name: $(tail -n 1 "$dir/bench.log")"
    return 1
  fi

  # Specify blocks are compiled in, so that the flop delays can be annotated. Icarus then warns about
  # every timing check and ifnone path of the models, which are left out of the compile log.
  local status
  local reason=""
  timeout "$seconds" iverilog -g2012 -gspecify -DFUNCTIONAL -I "$dir" -s scan_shift_tb -o "$dir/sim.vvp" \
    "$bench" "$netlist" "${models[@]}" > "$dir/compile.all.log" 2>&1
  status=$?
  grep -v 'Timing checks are not supported\|ifnone with an edge-sensitive path' "$dir/compile.all.log" > "$dir/compile.log"
  if [[ $status -eq 124 ]]; then
    reason="compile did not finish within $seconds s"
  elif [[ $status -ne 0 ]]; then
    reason="compile failed"
  fi
  if [[ -n $reason ]]; then
    echo "FAIL $name: $reason, see $dir/compile.log"
    return 1
  fi

  timeout "$seconds" vvp -n "$dir/sim.vvp" > "$log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    reason="did not finish within $seconds s"
  elif grep -q 'SDF ERROR' "$log"; then
    reason="flop delays not annotated"
  elif grep -q '^scan_shift_tb: FAIL,' "$log"; then
    reason=$(sed -n 's/^scan_shift_tb: FAIL, //p' "$log" | head -n 1)
  elif [[ $status -ne 0 ]]; then
    reason="vvp exit status $status"
  elif ! grep -q '^scan_shift_tb: PASS' "$log"; then
    reason="no PASS line"
  fi
  if [[ -n $reason ]]; then
    echo "FAIL $name: $reason, see $log"
    { grep '^scan_shift_tb: FAIL chain' "$log"; grep '^scan_shift_tb: chain' "$log" | head -n 3; grep 'SDF ERROR' "$log" | head -n 2; } | sed 's/^/  /'
    return 1
  fi
  sed -n 's/^scan_shift_tb: pass /  /p' "$log"
  echo "PASS $name: $(sed -n 's/^scan_shift_tb: PASS, //p' "$log")"
}

if [[ $self_test -eq 0 ]]; then
  simulate shift "$netlist" "$chains"
  exit
fi

# SELF-TEST
# The given inputs must pass, and two broken copies of them must fail: one chain list with two
# neighbouring flops exchanged, which only the peeks can see, and one netlist with a scan input cut.
# The three simulations run side by side.
mkdir -p "$out/broken"
if ! python3 scripts/scan_shift.py swap "$chains" "$out/broken/chains.txt" > "$out/broken/swap.log" 2>&1 ||
   ! python3 scripts/scan_shift.py cut "$netlist" "$chains" "$out/broken/creek.v" > "$out/broken/cut.log" 2>&1; then
  echo "FAIL self-test: broken inputs not written, see $out/broken"
  exit 1
fi
simulate shift "$netlist" "$chains" > "$out/shift.txt" &
good=$!
simulate swapped "$netlist" "$out/broken/chains.txt" > "$out/broken/swapped.txt" &
swapped=$!
simulate cut "$out/broken/creek.v" "$chains" > "$out/broken/cut.txt" &
cut=$!

passed=0
failed=0
status=0
wait $good || status=$?
cat "$out/shift.txt"
if [[ $status -eq 0 ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
for name in swapped cut; do
  status=0
  if [[ $name == swapped ]]; then
    wait $swapped || status=$?
    change=$(cat "$out/broken/swap.log")
  else
    wait $cut || status=$?
    change=$(cat "$out/broken/cut.log")
  fi
  result=$(head -n 1 "$out/broken/$name.txt")
  if [[ $status -eq 0 ]]; then
    echo "FAIL self-test $name ($change): the simulation passed"
    failed=$((failed + 1))
  elif [[ $result == *"chains broken"* ]]; then
    echo "PASS self-test $name ($change): ${result#FAIL $name: }"
    sed -n '2,3p' "$out/broken/$name.txt"
    passed=$((passed + 1))
  else
    echo "FAIL self-test $name ($change): failed for another reason: $result"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
