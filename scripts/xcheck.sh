#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : four-state Icarus run, no unknown control output
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
work=${XCHECK_WORK:-$root/build/bench/xcheck}

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# Tools and files
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || fail "no ASAP7 cell models in $cells"
  libraries+=(-l "$file")
done
sources=("$rtl"/*.sv)
[ -f "$rtl/pan_mask.sv" ] || fail "no pan_mask.sv in $rtl"
models=("$root"/tb/models/*.v)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"
[ -f "$root/tb/memory_fault_pkg.sv" ] || fail "no tb/memory_fault_pkg.sv"
[ -f "$root/tb/xcheck_tb.sv" ] || fail "no tb/xcheck_tb.sv"
mkdir -p "$work"

# Build
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  "$root/tb/memory_fault_pkg.sv" "${models[@]}" "${sources[@]}" "$root/tb/xcheck_tb.sv" \
  "${libraries[@]}" > "$work/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/build.log" | head -20
  fail "iverilog did not build the design, see $work/build.log"
}

# Run
status=0
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || status=$?
grep "^XCHECK" "$work/run.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $work/run.log"
verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$work/run.log" | tail -1 || true)
[ "$verdict" = "XCHECK PASS" ] || fail "no pass verdict, see $work/run.log"
