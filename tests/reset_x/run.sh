#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_x
# An ECO's patched copy names its own file list and output folder (eco/eco.mk).
design_json=${RESET_X_DESIGN:-$root/design.json}
build=${RESET_X_OUT:-$root/build/clocking/reset_x}

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi

if [ -z "${PDK_ROOT:-}" ]; then
  echo "RESET_X FAIL: PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "RESET_X FAIL: missing kit model $model"
    exit 1
  fi
done

# SRAM MODELS
# Icarus can't bind the memory that the kit's models declare after their first
# use, so a run-time copy declares it first, quietly, with the cells' timescale.
mkdir -p "$build/models"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  python3 - "$srams/$macro.v" "$build/models/$macro.v" <<'PY' || { echo "RESET_X FAIL: SRAM model $macro"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
memory = re.search(r"^reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\n", text, re.M)
anchor = re.search(r"^\s*parameter T_HOLD.*\n", text, re.M)
verbose = re.search(r"parameter VERBOSE = 1", text)
if not (memory and anchor and verbose):
    sys.exit("unexpected model text")
text = text[:memory.start()] + text[memory.end():]
text = text.replace(anchor.group(0), anchor.group(0) + memory.group(0), 1)
text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0", 1)
open(sys.argv[2], "w").write("`timescale 1ns / 1ps\n" + text)
PY
  models+=("$build/models/$macro.v")
done

# RTL in design.json order
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design_json")

# The patches name rtl/FILE, which lies under the list's own folder.
rtl_dir=$(dirname "${rtl_files[0]}")

# simulate ROOT OUT_DIR [PLUSARGS...]: prints the summary, returns 0 on RESET_X PASS
simulate() {
  local tree=$1 out=$2
  shift 2
  mkdir -p "$out"
  local sources=() missing=()
  for file in "${rtl_files[@]}"; do
    if [ -f "$tree/$file" ]; then
      sources+=("$tree/$file")
    else
      missing+=("$file")
    fi
  done
  if [ ${#missing[@]} -gt 0 ]; then
    echo "RESET_X FAIL: RTL files missing: ${missing[*]}"
    return 1
  fi
  # The macro models carry no timescale and take the cell models' 1ns/1ps.
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_x_tb -o "$out/reset_x.vvp" \
    "${models[@]}" "${sources[@]}" "$here/reset_x_tb.sv" > "$out/compile.log" 2>&1 || {
    grep -v -i 'warning' "$out/compile.log" | head -n 40
    echo "RESET_X FAIL: compile"
    return 1
  }
  vvp -n "$out/reset_x.vvp" "$@" > "$out/sim.log" 2>&1 || true

  # one line for each unknown signal: samples, first and last time
  awk '/^ERROR at .* is unknown$/ {
         name = $0; sub(/^ERROR at [0-9.]+ ns: /, "", name); sub(/ is unknown$/, "", name)
         if (!(name in count)) { first[name] = $3; order[++n] = name }
         count[name]++; last[name] = $3
       }
       END { for (i = 1; i <= n; i++) printf "unknown: %s, %d samples from %s to %s ns\n", order[i], count[order[i]], first[order[i]], last[order[i]] }' \
    "$out/sim.log"
  grep -E '^(ERROR: |resets of|RESET_X)' "$out/sim.log" || true
  [ "$(grep -c '^RESET_X PASS$' "$out/sim.log")" = 1 ]
}

if [ $negative = 0 ]; then
  simulate "$root" "$build/clean" "$@"
  exit $?
fi

# NEGATIVE TESTS
# Each patch takes a reset away in a copy of the RTL, and the run must then
# report the signal that its 'expect:' line names as unknown.
status=0
for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$build/negative/$name
  rm -rf "$copy"
  mkdir -p "$copy/$rtl_dir"
  cp "$root/$rtl_dir"/*.sv "$copy/$rtl_dir/"
  echo "== $name"
  if ! patch -s -p1 -d "$copy/$(dirname "$rtl_dir")" < "$patch"; then
    echo "NEGATIVE $name: patch does not apply"
    status=1
    continue
  fi
  expected=$(sed -n 's/^expect: //p' "$patch")
  if simulate "$copy" "$copy" "$@" > "$copy/summary.log"; then
    cat "$copy/summary.log"
    echo "NEGATIVE $name: passed, expected a failure"
    status=1
  elif [ -z "$expected" ] || ! grep -q "^unknown: $expected," "$copy/summary.log"; then
    cat "$copy/summary.log"
    echo "NEGATIVE $name: failed, but not on ${expected:-a named signal}"
    status=1
  else
    cat "$copy/summary.log"
    echo "NEGATIVE $name: failed as expected on $expected"
  fi
done
exit $status
