#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
build=$root/build/scan_shift
results=$root/build/flow/results/sky130hd/eq_detector/base

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi

# DATABASE AND CHAIN DEFINITION
# The newest of the stages after stitching, unless one is named. The chains
# are read from beside the database unless a definition is named as well.
database=${1:-}
if [ -z "$database" ]; then
  for stage in 6_final 5_cts 4_place; do
    candidate=$results/$stage.odb
    if [ -f "$candidate" ] && { [ -z "$database" ] || [ "$candidate" -nt "$database" ]; }; then
      database=$candidate
    fi
  done
  [ -n "$database" ] || fail "no 6_final.odb, 5_cts.odb or 4_place.odb in $results"
fi
[ -f "$database" ] || fail "no database $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
chains=${2:-$(dirname "$database")/scan_chains.json}
[ -f "$chains" ] || fail "no chain definition $chains"

# TOOLS AND MODELS
for tool in openroad verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  models+=("$srams/$macro.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

stage=$(basename "$database" .odb)
work=$build/$(basename "$(dirname "$database")")/$stage
mkdir -p "$work"
echo "database $database"
echo "chains   $chains"

# NETLIST
SCAN_SHIFT_DATABASE=$database SCAN_SHIFT_NETLIST=$work/netlist.new \
  openroad -exit -no_init -threads 1 "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || {
  tail -n 20 "$work/write_netlist.log"
  fail "write_verilog"
}
if cmp -s "$work/netlist.new" "$work/$stage.v"; then
  rm "$work/netlist.new"
else
  mv "$work/netlist.new" "$work/$stage.v"
fi

# SIMULATION MODEL
# Verilator runs again only when the netlist or the testbench has changed,
# so a second definition reuses the model. The C++ is compiled at -O0, which
# saved more than three minutes of compiling against 15 s of simulation.
model=$work/obj_dir/Vscan_shift_tb
if [ ! -x "$model" ] || [ "$work/$stage.v" -nt "$model" ] || [ "$here/scan_shift_tb.sv" -nt "$model" ]; then
  python3 "$here/chains.py" probes "$work/$stage.v" "$work/probes.svh" "$work/flops.txt" || fail "no scan flops found"
  rm -rf "$work/obj_dir"
  start=$SECONDS
  verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$work/obj_dir" \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -fno-dfg -I"$work" --output-split 20000 -CFLAGS -O0 \
    "${models[@]}" "$work/$stage.v" "$here/scan_shift_tb.sv" > "$work/verilator.log" 2>&1 || {
    grep -E '%Error' "$work/verilator.log" | head -n 20
    fail "Verilator"
  }
  echo "model built in $((SECONDS - start)) s"
fi

# simulate DEFINITION LOG: prints the summary, returns 0 on SCAN_SHIFT PASS
simulate() {
  local definition=$1 log=$2
  python3 "$here/chains.py" definition "$definition" "$work/flops.txt" "$log.hex" || return 1
  "$model" +definition="$log.hex" > "$log.raw" 2>&1 || true
  python3 "$here/chains.py" annotate "$log.raw" "$work/flops.txt" > "$log"
  grep -E '^(ERROR|chain [0-9]+:|[0-9]+ chains|SCAN_SHIFT)' "$log" || true
  [ "$(grep -c '^SCAN_SHIFT PASS$' "$log")" = 1 ] && ! grep -q 'FAIL' "$log"
}

if [ $negative = 0 ]; then
  if simulate "$chains" "$work/shift.log"; then
    exit 0
  fi
  echo "SCAN_SHIFT FAIL: see $work/shift.log"
  exit 1
fi

# NEGATIVE TESTS
# Two wrong copies of the definition go into the build folder. In the first
# the last chain has lost its last flop, so scan_out must show the pattern
# one shift later than the copy says. In the second two neighbours in the
# middle of chain 0 have changed places, which the flop probes must see.
read -r last last_length middle < <(python3 -c '
import json, sys
chains = json.load(open(sys.argv[1]))["chains"]
print(len(chains) - 1, len(chains[-1]["cells"]), len(chains[0]["cells"]) // 2)' "$chains") ||
  fail "unreadable chain definition $chains"
status=0

python3 "$here/chains.py" shorten "$chains" "$last" "$work/shortened_chains.json"
echo "== shortened chain $last"
if simulate "$work/shortened_chains.json" "$work/negative_shortened.log"; then
  echo "NEGATIVE shortened chain: passed, expected a failure"
  status=1
elif ! grep -q "^ERROR: chain $last is $last_length flops long, the definition gives $((last_length - 1)) flops$" \
  "$work/negative_shortened.log"; then
  echo "NEGATIVE shortened chain: failed, but not on the length of chain $last"
  status=1
else
  echo "NEGATIVE shortened chain: failed as expected"
fi

python3 "$here/chains.py" swap "$chains" 0 "$work/swapped_chains.json"
echo "== swapped flops in chain 0"
if simulate "$work/swapped_chains.json" "$work/negative_swapped.log"; then
  echo "NEGATIVE swapped flops: passed, expected a failure"
  status=1
elif ! grep -qE "^ERROR: chain 0 position ($middle|$((middle + 1))), " "$work/negative_swapped.log"; then
  echo "NEGATIVE swapped flops: failed, but not at positions $middle and $((middle + 1)) of chain 0"
  status=1
else
  echo "NEGATIVE swapped flops: failed as expected"
fi
exit $status
