#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/panel/unit}
mkdir -p "$out"
cd "$root"

for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || { echo "missing $tool"; exit 1; }
done

common="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_receive.sv"
declare -A sources=(
  [eye_control]="rtl/panel/eye_control.sv"
  [control_regs]="rtl/regs/control_regs.sv"
  [tx_path]="rtl/panel/tx_path.sv"
  [panel_test]="rtl/panel/panel_test.sv"
)
failed=0

# lint
for unit in eye_control control_regs tx_path panel_test; do
  verilator --lint-only --quiet -Wall tb/unit/panel/lint.vlt $common ${sources[$unit]} --top-module $unit
done
verilator --lint-only --quiet -Wall tb/unit/panel/lint.vlt $common rtl/panel/tx_path.sv --top-module tx_path -GCROSSING=1

# build, from scratch so that a failed build never leaves an old binary behind
for unit in eye_control control_regs tx_path panel_test; do
  rm -rf "$out/$unit" "$out/$unit.vvp"
  verilator --binary --quiet --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module ${unit}_tb -Mdir "$out/$unit" $common ${sources[$unit]} tb/unit/panel/${unit}_tb.sv \
    > "$out/${unit}_build.log" 2>&1 || { echo "FAIL  $unit Verilator build (see $out/${unit}_build.log)"; exit 1; }
  iverilog -g2012 -o "$out/$unit.vvp" -s ${unit}_tb $common ${sources[$unit]} tb/unit/panel/${unit}_tb.sv \
    2> "$out/${unit}_icarus_build.log" || { echo "FAIL  $unit Icarus build (see $out/${unit}_icarus_build.log)"; exit 1; }
done

expect_pass() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1 && grep -q "PASSED" "$out/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $out/$name.log)"
    failed=1
  fi
}

expect_fail() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1 || ! grep -q "ERROR" "$out/$name.log"; then
    echo "FAIL  $name was not rejected"
    failed=1
  else
    echo "pass  $name rejected"
  fi
}

# good runs, Verilator
expect_pass eye_control "$out/eye_control/Veye_control_tb"
expect_pass eye_control_fast_host "$out/eye_control/Veye_control_tb" +rx_half=4.99
expect_pass eye_control_slow_host "$out/eye_control/Veye_control_tb" +rx_half=5.02
expect_pass control_regs "$out/control_regs/Vcontrol_regs_tb"
expect_pass control_regs_sck_24mhz "$out/control_regs/Vcontrol_regs_tb" +sck_half=20.37
expect_pass control_regs_sck_2mhz "$out/control_regs/Vcontrol_regs_tb" +sck_half=250
for phase in 0.01 3.1 7.0 13.9; do
  expect_pass tx_path_phase_$phase "$out/tx_path/Vtx_path_tb" +phase=$phase
done
expect_pass panel_test "$out/panel_test/Vpanel_test_tb"

# four-state runs, Icarus
expect_pass eye_control_four_state vvp -n "$out/eye_control.vvp"
expect_pass control_regs_four_state vvp -n "$out/control_regs.vvp"
expect_pass tx_path_four_state vvp -n "$out/tx_path.vvp"
expect_pass panel_test_four_state vvp -n "$out/panel_test.vvp"

# bad inputs
expect_fail eye_control_bad_lead "$out/eye_control/Veye_control_tb" +bad=lead
expect_fail eye_control_bad_watchdog "$out/eye_control/Veye_control_tb" +bad=watchdog
expect_fail eye_control_bad_unknown vvp -n "$out/eye_control.vvp" +bad=unknown
expect_fail control_regs_bad_mosi "$out/control_regs/Vcontrol_regs_tb" +bad=mosi
expect_fail control_regs_bad_status "$out/control_regs/Vcontrol_regs_tb" +bad=status
expect_fail control_regs_bad_copy "$out/control_regs/Vcontrol_regs_tb" +bad=copy
expect_fail tx_path_bad_drift "$out/tx_path/Vtx_path_tb" +bad=drift
for fault in bar ramp grid cross rounding outside solid black video gate copy read signature cut reset_signature \
    reference line; do
  expect_fail panel_test_bad_$fault "$out/panel_test/Vpanel_test_tb" +bad=$fault
done
expect_fail panel_test_bad_unknown vvp -n "$out/panel_test.vvp" +bad=unknown

exit $failed
