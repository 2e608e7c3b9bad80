#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/${1:-rx-bench}
cores=${JOBS:-3}
cd "$root"
mkdir -p "$out"
rm -f "$out"/*.result "$out"/search.built "$out"/search.broken "$out"/link.built "$out"/link.broken

common="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_receive.sv rtl/common/reset_sync.sv"
warnings="-Wall -Wno-TIMESCALEMOD -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-ZERODLY"

# $1 rtl folder, $2 build folder
build_link() {
  verilator --binary --timing $warnings -j 1 --top-module tb_rx_link -Mdir "$2" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $common "$1"/*.sv tb/unit/rx/tb_rx_link.sv > "$2.log" 2>&1
}

build_search() {
  verilator --binary --timing --timescale 1ns/1ps $warnings -j 1 --top-module tb_rx_search -Mdir "$2" \
    -y sim/cells -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    $common "$1"/*.sv tb/unit/rx/tb_rx_search.sv > "$2.log" 2>&1
}

build_icarus() {
  iverilog -g2012 -s tb_rx_link -o "$2" $common "$1"/*.sv tb/unit/rx/tb_rx_link.sv
}

# copy of the receiver with one fault planted: $1 file, $2 pattern, $3 replacement, $4 folder
plant() {
  rm -rf "$4"
  cp -r rtl/rx "$4"
  sed -i "s/$2/$3/" "$4/$1"
  ! cmp -s "rtl/rx/$1" "$4/$1"
}

# every job leaves one line in its result file, ok or FAIL
result() {
  echo "$2" > "$out/$1.result"
}

# $1 result name, then the bench's arguments
run_search() {
  local name=$1 log=$out/$1.run.log began=$SECONDS times
  shift
  if timeout 900 "$out/search/Vtb_rx_search" "$@" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    times=$(grep 'sweep time' "$log" | sed 's/^ */  /' || true)
    result $name "ok $name, $((SECONDS - began)) s: $(grep 'rows sent' "$log")${times:+
$times}"
  else
    result $name "FAIL: $name bench after $((SECONDS - began)) s, see $log
$(grep '^check .*: \(FAIL\|not run\)' "$log" || tail -n 5 "$log")"
  fi
}

# one build serves every scenario
job_search_build() {
  if build_search rtl/rx "$out/search"; then touch "$out/search.built"; else touch "$out/search.broken"; fi
}

# $1 result name, then the bench's arguments
job_scenario() {
  while [ ! -f "$out/search.built" ] && [ ! -f "$out/search.broken" ]; do sleep 5; done
  if [ -f "$out/search.broken" ]; then
    result $1 "FAIL: search bench build, see $out/search.log"
  else
    run_search "$@"
  fi
}

full_size="+frame_rows=1088 +blank_lines=12"
scenarios=(
  "search_modes +scenario=modes"
  "search_line_phase +scenario=line_phase"
  "search_unlock +scenario=unlock"
  "search_timing +scenario=timing $full_size"
  "search"
  "search_slowest +scenario=slowest $full_size"
  "search_rounding +scenario=rounding"
)

# one build serves every delay set and phase
job_link_build() {
  if build_link rtl/rx "$out/link"; then touch "$out/link.built"; else touch "$out/link.broken"; fi
}

link_ready() {
  while [ ! -f "$out/link.built" ] && [ ! -f "$out/link.broken" ]; do sleep 2; done
  [ -f "$out/link.built" ]
}

job_link() {
  link_ready || { result link "FAIL: bench build, see $out/link.log"; return; }
  local lines=""
  for delays in 0 1 2 3; do
    if ! "$out/link/Vtb_rx_link" +delays=$delays > "$out/link_$delays.log" 2>&1 || ! grep -q '^PASS$' "$out/link_$delays.log"; then
      result link "FAIL: bench with delays $delays, see $out/link_$delays.log"
      return
    fi
    lines="$lines
ok delays $delays: $(grep 'rows completed' "$out/link_$delays.log")"
  done
  result link "${lines#?}"
}

# $1 delay set, run at every word phase, one line for each failing phase
job_link_phases() {
  local name=link_delays_$1 log lines="" failures=""
  link_ready || { result $name "FAIL: bench build, see $out/link.log"; return; }
  for phase in 0 1 2 3 4 5 6; do
    log=$out/link_$1_$phase.log
    if timeout 300 "$out/link/Vtb_rx_link" +delays=$1 +phase=$phase > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
      lines="$lines
$(grep 'rows completed' "$log")"
    else
      failures="$failures
FAIL: bench with delays $1 at phase $phase, see $log"
    fi
  done
  if [ -n "$failures" ]; then
    result $name "${failures#?}"
  else
    result $name "ok delays $1 at phases 0 to 6: $(sort -u <<< "${lines#?}" | paste -sd ';')"
  fi
}

# four-state run, and a register left without an initial value
job_fourstate() {
  build_icarus rtl/rx "$out/icarus.vvp" > "$out/icarus.build.log" 2>&1 || { result fourstate "FAIL: Icarus build"; return; }
  if timeout 600 vvp -n "$out/icarus.vvp" +delays=2 > "$out/icarus.log" 2>&1 && grep -q '^PASS$' "$out/icarus.log"; then
    result fourstate "ok four-state: $(grep 'rows completed' "$out/icarus.log")"
  else
    result fourstate "FAIL: four-state run, see $out/icarus.log"
  fi
}

job_unknown() {
  plant rx_link.sv '^    mailbox_toggle = .*$' '' "$out/unknown.rtl" || { result unknown "FAIL: unknown fault did not apply"; return; }
  build_icarus "$out/unknown.rtl" "$out/unknown.vvp" > "$out/unknown.build.log" 2>&1 || { result unknown "FAIL: Icarus build"; return; }
  if timeout 600 vvp -n "$out/unknown.vvp" +stop_on_error > "$out/unknown.log" 2>&1; then
    result unknown "FAIL: missing initial value was not caught"
  else
    result unknown "ok unknown: $(grep -m 1 '^error' "$out/unknown.log")"
  fi
}

# faults in the alignment, parsing and delay loading, caught by the bench in
# Icarus with delay set 0 unless other arguments follow. A three-word aligner
# still takes pair 7 two words late at word phase 0, so that fault runs at
# phase 3.
link_faults=(
  "rx_link.sv|if (column_word\[0\]) bank_address|if (!column_word[0]) bank_address"
  "rx_link.sv|32'hedb88320|32'hedb88321"
  "rx_link.sv|expected_frame <= !row_frame;|expected_frame <= row_frame;"
  "rx_link.sv|commit_zero <= complete \&\& row_zero;|commit_zero <= complete;"
  "rx_link.sv|assign complete = !abort \&\& check_ready|assign complete = check_ready"
  "rx_deskew.sv|(step_count\[7:1\] < taps_applied|(step_count[7:1] <= taps_applied"
  "rx_align.sv|assign lose = candidate \&\& word != SYNC_WORD|assign lose = candidate \&\& word[55:21] != SYNC_WORD[55:21]"
  "rx_align.sv|localparam int WORDS = 4;|localparam int WORDS = 3;|+delays=4 +phase=3"
)

job_link_fault() {
  local index=$1 file pattern replacement arguments
  IFS='|' read -r file pattern replacement arguments <<< "${link_faults[$index]}"
  local name=link_fault_$index dir=$out/link_fault_$index
  plant "$file" "$pattern" "$replacement" "$dir.rtl" || { result $name "FAIL: fault $index did not apply to $file"; return; }
  build_icarus "$dir.rtl" "$dir.vvp" > "$dir.build.log" 2>&1 || { result $name "FAIL: fault $index does not build"; return; }
  if timeout 600 vvp -n "$dir.vvp" ${arguments:-+delays=0} +stop_on_error > "$dir.log" 2>&1; then
    result $name "FAIL: fault $index in $file was not caught"
  else
    result $name "ok fault $index: $(grep -m 1 '^error' "$dir.log")"
  fi
}

# faults in the eye search, each with the scenario that catches it: the kept
# tap a quarter into the window, a pair without a window set half a bit from
# its edge on the side of the shorter run, a reset that leaves a delay load
# running, the mean period truncated or rounded up, a line phase search
# that watches each setting for 850 cycles, and a sweep that keeps its line
# timing when rows return with another line phase
search_faults=(
  "rx_eye_search.sv|kept_tap <= best_start + ((best_width - 7'd1) >> 1);|kept_tap <= best_start + ((best_width - 7'd1) >> 2);|"
  "rx_eye_search.sv|) >= 8'd127;|) < 8'd127;|"
  'rx_deskew.sv|^      state <= IDLE;$||+scenario=unlock'
  "rx_eye_search.sv|quotient <= period_sum + 10'(period_count\[3:1\]);|quotient <= period_sum;|+scenario=rounding"
  "rx_eye_search.sv|10'(period_count\[3:1\])|10'(period_count - 4'd1)|+scenario=rounding"
  "rx_eye_search.sv|WATCH_CYCLES = 720;|WATCH_CYCLES = 850;|+scenario=slowest $full_size"
  "rx_eye_search.sv|assign phase_lost = advance|assign phase_lost = 1'b0 \&\& advance|+scenario=line_phase"
)

job_search_fault() {
  local index=$1 file pattern replacement arguments
  IFS='|' read -r file pattern replacement arguments <<< "${search_faults[$index]}"
  local name=search_fault_$index dir=$out/search_fault_$index
  plant "$file" "$pattern" "$replacement" "$dir.rtl" || { result $name "FAIL: search fault $index did not apply to $file"; return; }
  build_search "$dir.rtl" "$dir" || { result $name "FAIL: search fault $index does not build"; return; }
  if timeout 600 "$dir/Vtb_rx_search" +stop_on_error $arguments > "$dir.run.log" 2>&1; then
    result $name "FAIL: search fault $index in $file was not caught"
  else
    result $name "ok search fault $index: $(grep -m 1 '^error' "$dir.run.log")"
  fi
}

# longest jobs first, at most $cores at once
start=$(date +%s)
jobs_list=(job_search_build job_link_build "job_search_fault 1" "job_search_fault 0")
for scenario in "${scenarios[@]}"; do jobs_list+=("job_scenario $scenario"); done
for index in 2 3 4 5 6; do jobs_list+=("job_search_fault $index"); done
jobs_list+=(job_fourstate job_link "job_link_fault 4")
for delays in 4 5 6 7 8; do jobs_list+=("job_link_phases $delays"); done
for index in 0 1 2 3 5 6 7; do jobs_list+=("job_link_fault $index"); done
jobs_list+=(job_unknown)
for job in "${jobs_list[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $cores ]; do wait -n || true; done
  $job &
done
wait

failed=0
names=()
for scenario in "${scenarios[@]}"; do names+=("${scenario%% *}"); done
for name in "${names[@]}" link link_delays_{4..8} fourstate unknown link_fault_{0..7} search_fault_{0..6}; do
  if [ ! -f "$out/$name.result" ]; then
    echo "FAIL: $name left no result"
    failed=1
  else
    cat "$out/$name.result"
    grep -q '^FAIL' "$out/$name.result" && failed=1
  fi
done
echo "$(( $(date +%s) - start )) s"
exit $failed
