#!/usr/bin/env bash
# runs the CI stages side by side and prints one verdict each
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

# core pool
# Synthesis keeps one core. Every simulation of the case and mutation stages
# holds one lock file of the pool while it runs, so the two stages together
# never run more simulations than there are cores left.
cores=${CI_CORES:-$(nproc)}
simulations=$((cores > 1 ? cores - 1 : 1))
export SLOTS=$PWD/$logs/slots
rm -rf "$SLOTS"
mkdir -p "$SLOTS"
for ((slot = 1; slot <= simulations; slot++)); do
  : > "$SLOTS/$slot"
done

# synthesis and packing are the longest chain, so they start first
stage synth-pack make synth pack cross-eye &

stage lint make lint &
stage model-tests make model-tests &
stage check-setup make check-setup &
stage cases make sim-cases CI_JOBS=$simulations &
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
