#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/controllers
build=$root/build/clocking/controllers

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog" ]; then
  echo "CONTROLLERS FAIL: no sky130_fd_sc_hd models under PDK_ROOT"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl_files="clock_controller.sv test_clock_mux.sv clock_gate.sv clock_mux.sv synchronizer.sv"

# simulate RTL_DIR OUT_DIR [PLUSARGS...]: prints the log, returns 0 on CONTROLLERS PASS
simulate() {
  local rtl=$1 out=$2
  shift 2
  mkdir -p "$out"
  local sources=()
  for file in $rtl_files; do
    sources+=("$rtl/$file")
  done
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I "$here" -s controllers_tb -o "$out/controllers.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${sources[@]}" \
    "$here/clock_checker.sv" "$here/exit_checker.sv" "$here/controllers_tb.sv" > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "CONTROLLERS FAIL: compile"
    return 1
  }
  vvp -n "$out/controllers.vvp" "$@" > "$out/sim.log" 2>&1 || true
  grep -v '\$finish called' "$out/sim.log" | tail -n 12
  [ "$(grep -c '^CONTROLLERS PASS$' "$out/sim.log")" = 1 ] && ! grep -q 'FAIL' "$out/sim.log"
}

if [ "${1:-}" != "--negative" ]; then
  simulate "$root/rtl" "$build/clean" "$@"
  exit $?
fi

# NEGATIVE TESTS
# Each patch breaks a copy of the RTL, and a short tester hold breaks the
# clean RTL. Every one of them must make the simulation fail.
status=0
for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$build/negative/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  patch -s -p1 -d "$copy" < "$patch"
  echo "== $name"
  if simulate "$copy/rtl" "$copy"; then
    echo "NEGATIVE $name: passed, expected a failure"
    status=1
  else
    echo "NEGATIVE $name: failed as expected"
  fi
done

echo "== exit_without_resets"
if simulate "$root/rtl" "$build/negative/exit_without_resets" +exit_resets=0; then
  echo "NEGATIVE exit_without_resets: passed, expected a failure"
  status=1
elif ! grep -q 'while the scan enable settled' "$build/negative/exit_without_resets/sim.log"; then
  echo "NEGATIVE exit_without_resets: failed, but not on the exit check"
  status=1
else
  echo "NEGATIVE exit_without_resets: failed as expected"
fi

echo "== hold_four_cycles"
if simulate "$root/rtl" "$build/negative/hold_four_cycles" +hold_cycles=4; then
  echo "NEGATIVE hold_four_cycles: passed, expected a failure"
  status=1
else
  echo "NEGATIVE hold_four_cycles: failed as expected"
fi
exit $status
