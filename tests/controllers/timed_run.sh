#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/controllers

fail() {
  echo "CONTROLLERS TIMED FAIL: $*"
  exit 1
}

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  fail "usage: timed_run.sh [--negative] DATABASE SS_SPEF FF_SPEF [OUT_DIR]"
fi
database=$1
declare -A spef=([ss]=$2 [ff]=$3)
build=${4:-$root/build/clocking/controllers_timed}

# TOOLS, MODELS AND LIBRARIES
for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no sky130_fd_sc_hd models under PDK_ROOT"
[ -f "$database" ] || fail "no database $database"
for corner in ss ff; do
  [ -f "${spef[$corner]}" ] || fail "no $corner parasitics ${spef[$corner]}"
done

# The flow's corner libraries when make passes them, else the kit's.
kit=$PDK_ROOT/sky130A/libs.ref
macros="$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
declare -A libraries=(
  [ss]=${SLOW_LIB_FILES:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $macros}
  [ff]=${FAST_LIB_FILES:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $macros}
)

# DELAYS AND CELLS
# One session a corner, rerun when any of its inputs is newer than its output.
extract() {
  local corner=$1 out=$build/$1 input
  mkdir -p "$out"
  if [ -f "$out/cells.txt" ]; then
    for input in "$database" "${spef[$corner]}" "$here/extract_controllers.tcl" "$root/constraints/clocks.sdc" \
                 "$root/constraints/environment.sdc"; do
      [ "$out/cells.txt" -nt "$input" ] || rm -f "$out/cells.txt"
    done
    [ ! -f "$out/cells.txt" ] || return 0
  fi
  TIMED_CORNER=$corner TIMED_OUT=$out TIMED_DATABASE=$database TIMED_SPEF=${spef[$corner]} \
  TIMED_LIBS="${libraries[$corner]}" TIMED_CONSTRAINTS=$root/constraints \
    openroad -no_init -threads 2 -exit "$here/extract_controllers.tcl" > "$out/extract.log" 2>&1 || {
    tail -n 20 "$out/extract.log"
    return 1
  }
}

corners="ss ff"
[ $negative = 0 ] || corners=ss
pids=()
for corner in $corners; do
  extract "$corner" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "the delay and cell extraction stopped (see $build/*/extract.log)"
done
for corner in $corners; do
  grep '^CONTROLLERS ' "$build/$corner/extract.log"
done

# simulate CORNER OUT_DIR MUTANT [PLUSARGS...]: prints the figures, returns 0 on CONTROLLERS TIMED PASS
simulate() {
  local corner=$1 out=$2 mutant=$3
  shift 3
  local liberty
  liberty=$(echo ${libraries[$corner]} | tr ' ' '\n' | grep sky130_fd_sc_hd__ | head -n 1)
  mkdir -p "$out"
  rm -f "$out/sim.log"
  python3 "$here/controller_netlist.py" "$build/$corner/cells.txt" "$build/$corner/eq_detector.sdf" "$liberty" \
    "$corner" "$out" $mutant || return 1
  iverilog -g2012 -gspecify -ginterconnect -I "$here" -s timed_tb -o "$out/timed.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/controllers_netlist.v" \
    "$here/clock_checker.sv" "$here/pulse_checker.sv" "$here/enable_checker.sv" "$here/timed_tb.sv" > "$out/compile.log" 2>&1 || {
    grep -v 'warning:' "$out/compile.log" | head -n 20
    echo "CONTROLLERS TIMED FAIL: compile"
    return 1
  }
  vvp -n "$out/timed.vvp" +sdf="$out/controllers.sdf" $(cat "$out/limits.args") "$@" > "$out/sim.log" 2>&1 || true
  grep -E '^(SDF|u_|[0-9]+ sessions|CONTROLLERS)' "$out/sim.log" || true
  grep '^ERROR' "$out/sim.log" | sed -E 's/ at [0-9.]+ ns//; s/-?[0-9]+(\.[0-9]+)?/N/g' | sort | uniq -c | head -n 12 || true

  # The annotator only warns when a cell or pin of the file is not found.
  [ "$(grep -c '^CONTROLLERS TIMED PASS$' "$out/sim.log")" = 1 ] && ! grep -q -E 'FAIL|SDF (ERROR|WARNING)' "$out/sim.log"
}

if [ $negative = 0 ]; then
  status=0
  for corner in ss ff; do
    echo "== $corner"
    simulate "$corner" "$build/$corner" "" || status=1
  done
  if [ $status = 0 ]; then
    echo "CONTROLLERS TIMED PASS"
  else
    echo "CONTROLLERS TIMED FAIL"
  fi
  exit $status
fi

# NEGATIVE TESTS
# Each patch of the untimed bench has a netlist equivalent of the same name,
# which redraws the controller flops' inputs. It and a short tester hold must
# make the timed simulation fail on a check that the unchanged netlist
# passes, so an error that the netlist already shows does not count.
kinds() {
  grep '^ERROR' "$1" | sed -E 's/ at [0-9.]+ ns//; s/-?[0-9]+(\.[0-9]+)?/N/g' | sort -u
}

echo "== unchanged netlist"
simulate ss "$build/negative/unchanged" "" || true
grep -q '^CONTROLLERS TIMED (PASS|FAIL)$' -E "$build/negative/unchanged/sim.log" 2> /dev/null ||
  fail "the unchanged netlist did not simulate"

status=0
expect_failure() {
  local name=$1 log=$build/negative/$1/sim.log
  shift
  echo "== $name"
  if simulate ss "$build/negative/$name" "$@"; then
    echo "NEGATIVE $name: passed, expected a failure"
    status=1
  elif ! grep -q '^CONTROLLERS TIMED FAIL$' "$log" 2> /dev/null || grep -q -E '^SDF (ERROR|WARNING)' "$log"; then
    echo "NEGATIVE $name: the simulation did not run or its delays did not load"
    status=1
  elif [ -z "$(comm -13 <(kinds "$build/negative/unchanged/sim.log") <(kinds "$log"))" ]; then
    echo "NEGATIVE $name: no error beyond those of the unchanged netlist"
    status=1
  else
    echo "NEGATIVE $name: failed as expected"
  fi
}

for patch in "$here"/*.patch; do
  expect_failure "$(basename "$patch" .patch)" "$(basename "$patch" .patch)"
done
expect_failure hold_four_cycles "" +hold_cycles=4

if [ $status = 0 ]; then
  echo "CONTROLLERS TIMED NEGATIVES PASS"
else
  echo "CONTROLLERS TIMED NEGATIVES FAIL"
fi
exit $status
