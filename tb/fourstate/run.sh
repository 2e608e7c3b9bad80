#!/bin/bash
# Four-state run of bridge_top in Icarus. A second run forces led[1] to x
# and must fail on it, which shows that the check can fail.
set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/release/fourstate
cd "$root"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

packages="rtl/common/bridge_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/bridge_pkg.sv$')"
design=$(ls rtl/*/*.sv | grep -v '_pkg\.sv$')

# build
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb $packages $design sim/cells/*.sv \
    tb/fourstate/fourstate_tb.sv 2> "$out/compile.log"; then
  grep -v "sorry: constant selects" "$out/compile.log"
  echo "FAIL: Icarus build"
  exit 1
fi

# both runs at once
start=$(date +%s)
timeout 300 vvp -n "$out/fourstate.vvp" > "$out/nominal.log" 2>&1 &
nominal_pid=$!
timeout 300 vvp -n "$out/fourstate.vvp" +inject_x > "$out/planted.log" 2>&1 &
planted_pid=$!
wait $nominal_pid
nominal_status=$?
wait $planted_pid
planted_status=$?
seconds=$(( $(date +%s) - start ))

failed=0

grep -E "ERROR|locked|out of reset|PASS" "$out/nominal.log" | awk '!seen[$0]++' | head -20
if [[ $nominal_status -eq 0 ]] && grep -q "^PASS: no unknown output" "$out/nominal.log" &&
   ! grep -q "ERROR" "$out/nominal.log"; then
  echo "pass  four-state run, $seconds s (log $out/nominal.log)"
else
  echo "FAIL  four-state run, exit status $nominal_status, $seconds s (log $out/nominal.log)"
  failed=1
fi

# the planted unknown must be reported by the port check itself
if [[ $planted_status -ne 0 && $planted_status -ne 124 ]] &&
   grep -q "^ERROR: .* ns: led\[1\] is x at an edge of" "$out/planted.log"; then
  echo "pass  planted x on led[1] rejected"
else
  echo "FAIL  planted x on led[1] not rejected, exit status $planted_status (log $out/planted.log)"
  failed=1
fi

exit $failed
