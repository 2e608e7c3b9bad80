#!/bin/bash
# Usage: run_cases.sh SIMULATOR CASE_LIST LOG_DIRECTORY
# JOBS sets the cases run at once (3), CASE_TIMEOUT the seconds allowed for each (900).
# STOP_ON_FAIL=1 starts no further case once a case listed as pass has failed, and
# reports the cases not started as failures (used to judge planted faults).
set -u

simulator=$1
list=$2
logs=$3
jobs=${JOBS:-3}
limit=${CASE_TIMEOUT:-900}
cases=$(dirname "$list")

mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.seconds "$logs"/stopped

# case lines: name, expected verdict, and for a planted failure its error count and message
names=()
verdicts=()
counts=()
messages=()
while read -r name verdict count message; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  names+=("$name")
  verdicts+=("$verdict")
  counts+=("${count:-0}")
  messages+=("${message:-}")
done < "$list"

run_one() {
  local name=$1 verdict=$2
  local start end status
  start=$(date +%s.%N)
  if [[ -e "$logs/stopped" ]]; then
    echo "not started: an earlier case failed" > "$logs/$name.log"
    status=125
  elif [[ -x "$simulator" && -f "$cases/$name.case" ]]; then
    timeout "$limit" "$simulator" "+case=$cases/$name.case" > "$logs/$name.log" 2>&1
    status=$?
  else
    echo "cannot run: simulator or case file missing" > "$logs/$name.log"
    status=127
  fi
  end=$(date +%s.%N)
  echo "$status" > "$logs/$name.rc"
  echo "$end - $start" | bc > "$logs/$name.seconds"
  if [[ $stop_on_fail == 1 && $verdict == pass && $status -ne 0 ]]; then
    touch "$logs/stopped"
  fi
  return 0
}
export -f run_one
stop_on_fail=${STOP_ON_FAIL:-0}
export simulator cases logs limit stop_on_fail

for index in "${!names[@]}"; do
  echo "${names[$index]} ${verdicts[$index]}"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"'

passed=0
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  verdict=${verdicts[$index]}
  log="$logs/$name.log"
  status=$(cat "$logs/$name.rc" 2>/dev/null || echo 127)
  seconds=$(printf '%.0f' "$(cat "$logs/$name.seconds" 2>/dev/null || echo 0)")
  summary=$(grep -E "^$name\.case: (PASS|FAIL), [0-9]+ errors" "$log" 2>/dev/null | tail -1)
  errors=$(echo "$summary" | sed -nE 's/.*, ([0-9]+) errors.*/\1/p')
  simulated=$(echo "$summary" | sed -nE 's/.*errors, ([0-9.]+) ms simulated/\1/p')

  result=FAIL
  reason=""
  if [[ $status -eq 124 ]]; then
    reason="timed out after $limit s"
  elif [[ -z "$summary" ]]; then
    reason="no summary, exit status $status"
  elif [[ $verdict == pass ]]; then
    if [[ $status -eq 0 && $errors -eq 0 ]]; then result=PASS; else reason="$errors errors"; fi
  elif [[ $verdict == fail ]]; then
    # a planted error must fail the case, alone and for its own reason
    # several messages are separated by " | ", and each must be in the log
    found=1
    IFS='|' read -ra wanted <<< "${messages[$index]}"
    for message in "${wanted[@]}"; do
      message=$(echo "$message" | sed -E 's/^ +| +$//g')
      grep -qF -- "$message" "$log" || found=0
    done
    if [[ $status -ne 0 && $status -lt 124 && $errors -eq ${counts[$index]} && $found -eq 1 ]]; then
      result=PASS
      reason="fails as planted, verdict inverted"
    else
      reason="expected exactly ${counts[$index]} error(s) with \"${messages[$index]}\", got $errors, exit status $status"
    fi
  else
    reason="unknown verdict $verdict in the list"
  fi

  if [[ $result == PASS ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  printf '%-4s %-28s %8s ms simulated %6s s  %s\n' "$result" "$name" "${simulated:-?}" "$seconds" "$reason"
done

# every case file must be on a list
for file in "$cases"/*.case; do
  name=$(basename "$file" .case)
  if ! grep -qE "^$name([[:space:]]|$)" "$cases"/*.list; then
    printf '%-4s %-28s %8s    not on any case list\n' FAIL "$name" ""
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
