#!/usr/bin/env bash
# runs the CI stages, three of them side by side, and prints one verdict each
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

stage() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
  echo "$name: $((SECONDS - start)) s" >> "$logs/times.txt"
}

: > "$logs/times.txt"

# quick checks first, so a broken tree stops early
stage lint make lint
stage model-tests make model-tests
stage check-setup make check-setup

# long stages side by side
stage cases make sim-cases &
stage synth-pack make synth pack &
stage mutation make mutation &
wait

passed=0
failed=0
for name in lint model-tests check-setup cases synth-pack mutation; do
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    echo "stage $name: pass"
    passed=$((passed + 1))
  else
    echo "stage $name: FAIL (exit $rc), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

# the test runners' own closing lines
grep -h -E '^[0-9]+ passed, [0-9]+ failed' "$logs/model-tests.log" "$logs/cases.log" "$logs/mutation.log" 2>/dev/null \
  | sed 's/^/  /'
cat "$logs/times.txt"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
