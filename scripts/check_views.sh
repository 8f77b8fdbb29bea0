#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/check_views.tcl

fail() {
  echo "VIEWS CHECK FAIL: $*"
  exit 1
}

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  fail "usage: check_views.sh [--negative] VIEWS_DIR DATABASE [OUT_DIR]"
fi
views=$1
database=$2
build=${3:-$root/build/views_check}
design=eq_detector

# The models are scalar at their ports, taken at the input transitions that
# the SDC's drivers give there (scripts/write_views.tcl). On run 28f2108's
# layout they agree with the flat block within 0.004 ns; models written with
# ideal port slews were up to 0.066 ns off, which this tolerance catches.
export CHECK_TOLERANCE=0.05

for tool in openroad sta; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/sky130A/libs.ref
macros="$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
declare -A libraries=(
  [ss]=${SLOW_LIB_FILES:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $macros}
  [ff]=${FAST_LIB_FILES:-$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $macros}
)

# check MODE CORNER MODEL OUT_DIR: the flat block against MODEL, prints the
# comparison and returns 0 when every group agrees
check() {
  local mode=$1 corner=$2 model=$3 out=$4
  rm -rf "$out"
  mkdir -p "$out"
  for file in "$model" "$views/${design}_$mode.sdc" "$views/${design}_$corner.spef"; do
    [ -f "$file" ] || { echo "CHECK no file $file"; return 1; }
  done
  export CHECK_OUT=$out CHECK_LIBS="${libraries[$corner]}"
  CHECK_ROLE=flat CHECK_CORNER=$corner CHECK_DATABASE=$database CHECK_SPEF=$views/${design}_$corner.spef \
  CHECK_SDC=$views/${design}_$mode.sdc openroad -no_init -threads 2 -exit "$script" > "$out/flat.log" 2>&1 || {
    tail -n 5 "$out/flat.log"
    return 1
  }
  CHECK_ROLE=model CHECK_MODEL=$model sta -no_init -exit "$script" > "$out/model.log" 2>&1 || {
    tail -n 5 "$out/model.log"
    return 1
  }
  CHECK_ROLE=compare sta -no_init -exit "$script" > "$out/compare.log" 2>&1 || true
  grep '^CHECK' "$out/compare.log" || true
  grep -q '^CHECK largest difference' "$out/compare.log" && ! grep -q -E 'differs|off by|only in|unparsed|empty|^CHECK no ' \
    "$out/compare.log"
}

if [ $negative = 1 ]; then
  # The capture model in place of the functional one: the AXI registers run on
  # scan_clk there, so the AXI port groups must not match.
  echo "== func ss against the capture model"
  if check func ss "$views/${design}_capture_ss.lib" "$build/negative"; then
    echo "VIEWS CHECK NEGATIVE FAIL: the capture model passed in functional mode"
    exit 1
  fi
  grep -q '^CHECK largest difference' "$build/negative/compare.log" ||
    fail "the negative check did not reach its comparison (see $build/negative)"
  echo "VIEWS CHECK NEGATIVE PASS: the capture model fails in functional mode"
  exit 0
fi

# Three flat sessions at a time, each with two threads.
mkdir -p "$build"
run() {
  local name=$1_$2
  if check "$1" "$2" "$views/${design}_$name.lib" "$build/$name" > "$build/$name.log" 2>&1; then
    echo PASS > "$build/$name.result"
  else
    echo FAIL > "$build/$name.result"
  fi
}

names=()
for mode in func shift capture; do
  for corner in ss ff; do
    rm -f "$build/${mode}_$corner.result"
    run $mode $corner &
    names+=("${mode}_$corner")
    if [ $((${#names[@]} % 3)) = 0 ]; then
      wait
    fi
  done
done
wait

status=0
for name in "${names[@]}"; do
  result=$(cat "$build/$name.result" 2> /dev/null || echo FAIL)
  [ "$result" = PASS ] || status=1
  grep -E 'differs|off by|only in|unparsed|empty|^CHECK no |largest' "$build/$name.log" | sed "s/^CHECK/$name/" || true
  echo "$name: $result"
done

if [ $status = 0 ]; then
  echo "VIEWS CHECK PASS"
else
  echo "VIEWS CHECK FAIL"
fi
exit $status
