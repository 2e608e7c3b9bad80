#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rx/unit
mkdir -p "$out"

build() {
  local rtl=$1 dir=$2
  verilator --binary --timing -Wall -Wno-TIMESCALEMOD -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    -j 4 --top-module tb_rx_link -Mdir "$dir" \
    "$root/rtl/common/bridge_pkg.sv" "$root/rtl/common/sync_bits.sv" \
    "$rtl/rx_deskew.sv" "$rtl/rx_align.sv" "$rtl/rx_link.sv" \
    "$root/tb/unit/rx/tb_rx_link.sv" > "$dir.log" 2>&1
}

build "$root/rtl/rx" "$out/bench"
for delays in 0 1 2 3; do
  "$out/bench/Vtb_rx_link" +delays=$delays > "$out/bench_$delays.log" 2>&1 || {
    tail -n 30 "$out/bench_$delays.log"
    echo "bench failed with delays $delays"
    exit 1
  }
  grep -q '^PASS$' "$out/bench_$delays.log"
  echo "delays $delays: $(grep 'rows completed' "$out/bench_$delays.log")"
done

# four-state run, and a register left without an initial value
iverilog -g2012 -s tb_rx_link -o "$out/icarus.vvp" \
  "$root/rtl/common/bridge_pkg.sv" "$root/rtl/common/sync_bits.sv" \
  "$root/rtl/rx/rx_deskew.sv" "$root/rtl/rx/rx_align.sv" "$root/rtl/rx/rx_link.sv" \
  "$root/tb/unit/rx/tb_rx_link.sv"
vvp -n "$out/icarus.vvp" +delays=2 > "$out/icarus.log" 2>&1 || { tail -n 30 "$out/icarus.log"; exit 1; }
grep -q '^PASS$' "$out/icarus.log"
echo "four-state: $(grep 'rows completed' "$out/icarus.log")"

rm -rf "$out/unknown.rtl"
cp -r "$root/rtl/rx" "$out/unknown.rtl"
sed -i '/^    mailbox_toggle = /d' "$out/unknown.rtl/rx_link.sv"
cmp -s "$root/rtl/rx/rx_link.sv" "$out/unknown.rtl/rx_link.sv" && { echo "unknown fault did not apply"; exit 1; }
iverilog -g2012 -s tb_rx_link -o "$out/unknown.vvp" \
  "$root/rtl/common/bridge_pkg.sv" "$root/rtl/common/sync_bits.sv" \
  "$out/unknown.rtl/rx_deskew.sv" "$out/unknown.rtl/rx_align.sv" "$out/unknown.rtl/rx_link.sv" \
  "$root/tb/unit/rx/tb_rx_link.sv"
if vvp -n "$out/unknown.vvp" > "$out/unknown.log" 2>&1; then
  echo "missing initial value was not caught"
  exit 1
fi
grep -m 1 '^error' "$out/unknown.log" | sed 's/^/unknown: /'

# each planted fault must make the bench fail
faults=(
  "rx_link.sv|if (column_word\[0\]) bank_address|if (!column_word[0]) bank_address"
  "rx_link.sv|32'hedb88320|32'hedb88321"
  "rx_link.sv|expected_frame <= !row_frame;|expected_frame <= row_frame;"
  "rx_link.sv|commit_zero <= complete \&\& row_zero;|commit_zero <= complete;"
  "rx_link.sv|assign complete = !abort \&\& check_ready|assign complete = check_ready"
  "rx_deskew.sv|(step_count\[7:1\] < taps_applied|(step_count[7:1] <= taps_applied"
  "rx_align.sv|assign lose = candidate \&\& word != SYNC_WORD|assign lose = candidate \&\& word[55:21] != SYNC_WORD[55:21]"
)

caught=0
for index in "${!faults[@]}"; do
  IFS='|' read -r file pattern replacement <<< "${faults[$index]}"
  dir=$out/fault_$index
  rm -rf "$dir.rtl"
  cp -r "$root/rtl/rx" "$dir.rtl"
  sed -i "s/$pattern/$replacement/" "$dir.rtl/$file"
  if cmp -s "$root/rtl/rx/$file" "$dir.rtl/$file"; then
    echo "fault $index did not apply to $file"
    exit 1
  fi
  build "$dir.rtl" "$dir"
  if "$dir/Vtb_rx_link" +delays=0 > "$dir.run.log" 2>&1; then
    echo "fault $index in $file was not caught"
    exit 1
  fi
  grep -m 1 '^error' "$dir.run.log" | sed "s/^/fault $index: /"
  caught=$((caught + 1))
done
echo "$caught of ${#faults[@]} planted faults caught"
