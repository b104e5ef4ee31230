#!/bin/sh
binary=$1
log=$2
test=$3
shift 3

if [ ! -x "$binary" ]; then
  echo "FAIL: cannot run: no testbench build $binary"
  exit 1
fi
"$binary" "+test=$test" "$@" > "$log" 2>&1
status=$?

grep -E "^FIGURE" "$log"
errors=$(grep -c "ERROR" "$log")
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
  echo "PASS: the testbench's $test run passes on the netlist"
  exit 0
fi
grep -E "^CASE .*FAIL|watchdog" "$log" | head -8
echo "FAIL: the testbench's $test run fails on the netlist ($errors errors, exit $status)"
exit 1
