#!/bin/bash
# Usage: run_cases.sh SIMULATOR CASE_LIST LOG_DIRECTORY
# JOBS sets the cases run at once (3), CASE_TIMEOUT the seconds allowed for each (900).
# STOP_ON_FAIL=1 starts no further case once a case listed as pass has failed, stops
# the cases still running, and reports both as failures (used to judge planted faults).
# ORDER=short runs the list from its end, planted failures last: the list keeps the
# longest cases first, so a planted fault meets the short cases first.
# SLOTS names a folder of lock files, one per core that simulations may use; every
# case holds one while it runs, so several runners can share the machine, and
# runs with STOP_ON_FAIL=1 take the free cores first.
set -u

simulator=$1
list=$2
logs=$3
jobs=${JOBS:-3}
[[ $jobs -ge 1 ]] || jobs=1
limit=${CASE_TIMEOUT:-900}
order=${ORDER:-list}
cases=$(dirname "$list")

mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.seconds "$logs"/*.cpu "$logs"/stopped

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

if [[ ${#names[@]} -eq 0 ]]; then
  echo "no cases in $list"
  echo "0 passed, 1 failed"
  exit 1
fi
if [[ -n "${SLOTS:-}" ]] && ! { command -v flock > /dev/null && compgen -G "$SLOTS/*" > /dev/null; }; then
  echo "SLOTS is set but flock or the slot files in $SLOTS are missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# a case waits here for a free core of the shared pool, in the order of the queue
take_slot() {
  local slot queue_fd
  exec {queue_fd}> "$SLOTS.queue"
  while [[ ! -e "$logs/stopped" ]]; do
    # Planted-fault runs hold the queue lock shared while they wait, and the
    # other runners take no core while it is held. They finish in a few short
    # cases, so they go first, and their check timeout never runs out in a queue.
    if [[ $stop_on_fail == 1 ]]; then
      flock -s "$queue_fd"
    elif ! flock -n -x "$queue_fd"; then
      sleep 1
      continue
    else
      flock -u "$queue_fd"
    fi
    for slot in "$SLOTS"/*; do
      exec {slot_fd}> "$slot"
      if flock -n "$slot_fd"; then
        exec {queue_fd}>&-
        return 0
      fi
      exec {slot_fd}>&-
    done
    sleep 1
  done
  exec {queue_fd}>&-
  slot_fd=
  return 1
}

run_one() {
  local name=$1 verdict=$2
  local start end status pid
  start=$(date +%s.%N)
  if [[ -e "$logs/stopped" ]]; then
    status=125
  elif [[ -x "$simulator" && -f "$cases/$name.case" ]]; then
    timeout "$limit" "$simulator" "+case=$cases/$name.case" > "$logs/$name.log" 2>&1 &
    pid=$!
    while kill -0 "$pid" 2>/dev/null; do
      if [[ $stop_on_fail == 1 && -e "$logs/stopped" ]]; then
        kill "$pid" 2>/dev/null
      fi
      sleep 1
    done
    wait "$pid"
    status=$?
    if [[ $stop_on_fail == 1 && -e "$logs/stopped" && $status -ne 0 && ! -e "$logs/$name.failed_first" ]]; then
      echo "stopped: an earlier case failed" >> "$logs/$name.log"
      status=125
    fi
  else
    echo "cannot run: simulator or case file missing" > "$logs/$name.log"
    status=127
  fi
  if [[ $status -eq 125 && ! -s "$logs/$name.log" ]]; then
    echo "not started: an earlier case failed" > "$logs/$name.log"
  fi
  end=$(date +%s.%N)
  echo "$status" > "$logs/$name.rc"
  echo "$end - $start" | bc > "$logs/$name.seconds"

  # user and system time of this case's simulator
  times > "$logs/$name.times"
  tail -1 "$logs/$name.times" | sed -E 's/([0-9]+)m([0-9.]+)s/\1 \2/g' \
    | awk '{ printf "%.1f\n", $1 * 60 + $2 + $3 * 60 + $4 }' > "$logs/$name.cpu"
  rm -f "$logs/$name.times"

  if [[ $stop_on_fail == 1 && $verdict == pass && $status -ne 0 && $status -ne 125 && ! -e "$logs/stopped" ]]; then
    touch "$logs/$name.failed_first" "$logs/stopped"
  fi
  return 0
}
stop_on_fail=${STOP_ON_FAIL:-0}

# running order
if [[ $order == short ]]; then
  queue=()
  for ((index = ${#names[@]} - 1; index >= 0; index--)); do
    [[ ${verdicts[$index]} == pass ]] && queue+=("$index")
  done
  for ((index = ${#names[@]} - 1; index >= 0; index--)); do
    [[ ${verdicts[$index]} != pass ]] && queue+=("$index")
  done
else
  queue=("${!names[@]}")
fi

# at most JOBS cases at once, each started only when it has its core
for index in "${queue[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  slot_fd=
  [[ -n "${SLOTS:-}" ]] && take_slot
  run_one "${names[$index]}" "${verdicts[$index]}" &
  [[ -n "$slot_fd" ]] && exec {slot_fd}>&-
done
wait

passed=0
failed=0
for index in "${queue[@]}"; do
  name=${names[$index]}
  verdict=${verdicts[$index]}
  log="$logs/$name.log"
  status=$(cat "$logs/$name.rc" 2>/dev/null || echo 127)
  seconds=$(printf '%.0f' "$(cat "$logs/$name.seconds" 2>/dev/null || echo 0)")
  cpu=$(printf '%.0f' "$(cat "$logs/$name.cpu" 2>/dev/null || echo 0)")
  summary=$(grep -E "^$name\.case: (PASS|FAIL), [0-9]+ errors" "$log" 2>/dev/null | tail -1)
  errors=$(echo "$summary" | sed -nE 's/.*, ([0-9]+) errors.*/\1/p')
  simulated=$(echo "$summary" | sed -nE 's/.*errors, ([0-9.]+) ms simulated/\1/p')

  result=FAIL
  reason=""
  if [[ $status -eq 124 ]]; then
    reason="timed out after $limit s"
  elif [[ $status -eq 125 ]]; then
    reason=$(tail -1 "$log")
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
  printf '%-4s %-28s %8s ms simulated %6s s %6s s cpu  %s\n' "$result" "$name" "${simulated:-?}" "$seconds" "$cpu" "$reason"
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
