#!/bin/bash
# Line coverage of rtl/ under the top-level testbench and the CI case list.
# The summary is also run once on a planted input below the bar, which must fail.
set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/release/coverage
cd "$root"
mkdir -p "$out"

for tool in verilator verilator_coverage python3 make bc; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# planted input, half of its lines covered
printf 'SF:%s/rtl/planted.sv\nDA:1,4\nDA:2,0\nend_of_record\n' "$root" > "$out/planted.info"
if python3 tb/coverage/line_coverage.py "$out/planted.info" --sources rtl > "$out/planted.log" 2>&1; then
  echo "FAIL: the coverage summary passed a planted 50% input"
  exit 1
fi
grep -q "^FAIL: line coverage 50.0% is below 90%" "$out/planted.log" || {
  echo "FAIL: the planted input was not rejected for its coverage"
  cat "$out/planted.log"
  exit 1
}

# build, in a folder of its own
if ! make -C tb/top BUILD="$out" VERILATOR="verilator --coverage-line" JOBS="${JOBS:-3}" all \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: coverage build"
  exit 1
fi

# cases
rm -rf "$out/data" "$out/annotated"
mkdir -p "$out/data"
start=$(date +%s)
COVERAGE_BINARY=$out/bridge/tb_bridge COVERAGE_DATA=$out/data \
  tb/top/run_cases.sh "$root/tb/coverage/simulate.sh" "$root/tests/cases/cases.list" "$out/logs"
cases_status=$?
echo "cases ran in $(( $(date +%s) - start )) s"

# merge and summarize
shopt -s nullglob
data=("$out"/data/*.dat)
if [[ ${#data[@]} -eq 0 ]]; then
  echo "FAIL: no coverage data written"
  exit 1
fi
echo "${#data[@]} coverage files"

verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 &&
  verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 &&
  verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >> "$out/merge.log" 2>&1 || {
  cat "$out/merge.log"
  echo "FAIL: verilator_coverage"
  exit 1
}

python3 tb/coverage/line_coverage.py "$out/merged.info" --sources rtl --uncovered "$out/uncovered.txt"
coverage_status=$?
echo "annotated sources in $out/annotated, uncovered lines in $out/uncovered.txt"

if [[ $cases_status -ne 0 ]]; then
  echo "FAIL: not every case ran as expected, so the figures above are not a sign-off result"
  exit 1
fi
exit $coverage_status
