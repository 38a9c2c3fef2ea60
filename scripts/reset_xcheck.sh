#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh
# Four-state reset simulation of the checker top
# ----------------------------------------------------------------------------
# Usage: reset_xcheck.sh BUILD_DIR RTL_FILE...
# The RTL files are given in compile order, package first. The macros and
# the clock gate take the models beside the testbench and this script.
set -u

build=$1
shift
mkdir -p "$build"

fail() {
  echo "FAIL  reset_x  $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for file in "$@"; do
  [ -f "$file" ] || fail "no file $file"
done

if ! iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck \
    "$@" tb/macros/fakeregfile_128x64.sv tb/macros/fakeram_256x64.sv \
    scripts/models/ICGx1_ASAP7_75t.v scripts/reset_xcheck.sv > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  fail "the RTL does not compile, see $build/compile.log"
fi

timeout 600 vvp -n "$build/reset_xcheck.vvp" > "$build/simulation.log" 2>&1
status=$?
grep -v '^PASS\|^FAIL' "$build/simulation.log" | tail -n 15
[ $status -eq 124 ] && fail "the simulation ran past 600 s"
[ $status -ne 0 ] && fail "the simulation stopped with status $status, see $build/simulation.log"

verdict=$(grep -E '^(PASS|FAIL)  reset_x' "$build/simulation.log")
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $build/simulation.log"
echo "$verdict"
[[ $verdict == PASS* ]]
