#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/strip
work=${STRIP_WORK:-$root/build/strip/unit}
mkdir -p "$work"
cd "$root"

package=rtl/common/bridge_pkg.sv
lint="$bench/lint.vlt"

verilator --lint-only -Wall "$lint" $package rtl/strip/strip_bank.sv rtl/strip/strip_eye.sv --top-module strip_eye
verilator --lint-only -Wall "$lint" rtl/strip/color_gamma_eye.sv --top-module color_gamma_eye

# build_verilator <rtl dir> <top> <output dir>
build_verilator() {
  verilator --cc --exe --build -O2 -Wall -Wno-fatal "$lint" $package "$1/strip_bank.sv" "$1/$2.sv" "$bench/$2_tb.cpp" \
    --top-module "$2" -Mdir "$3" -CFLAGS "-O2 -std=c++17" -j 3 > "$3.log" 2>&1
}

build_icarus() {
  iverilog -g2012 -o "$2" $package "$1/strip_bank.sv" "$1/strip_eye.sv" "$1/color_gamma_eye.sv" "$bench/four_state_tb.sv"
}

# expect <PASS|FAIL> <name> <command...>; a run that prints neither verdict fails
expect() {
  verdict=$1
  name=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1 || true
  result=$(grep -E -x 'PASS|FAIL' "$work/$name.out" | tail -n 1 || true)
  if [ "$result" != "$verdict" ]; then
    echo "$name: expected $verdict, got '${result:-no verdict}'"
    tail -n 20 "$work/$name.out"
    exit 1
  fi
  echo "$name: $verdict as expected"
}

build_verilator rtl/strip strip_eye "$work/strip_eye"
expect PASS strip_eye "$work/strip_eye/Vstrip_eye"
build_verilator rtl/strip color_gamma_eye "$work/color_gamma_eye"
expect PASS color_gamma_eye "$work/color_gamma_eye/Vcolor_gamma_eye"
build_icarus rtl/strip "$work/four_state.vvp"
expect PASS four_state vvp -n "$work/four_state.vvp"

# mutant <name> <file> <sed expression>; the edit must change the file
mutant() {
  rm -rf "$work/$1.rtl"
  mkdir -p "$work/$1.rtl"
  cp rtl/strip/*.sv "$work/$1.rtl/"
  sed -i "$3" "$work/$1.rtl/$2"
  if cmp -s "rtl/strip/$2" "$work/$1.rtl/$2"; then
    echo "$1: mutation did not apply"
    exit 1
  fi
}

mutant window_high strip_eye.sv "s/window_high <= \$signed({2'b00, sample_n}) - 14'sd2;/window_high <= \$signed({2'b00, sample_n}) - 14'sd1;/"
build_verilator "$work/window_high.rtl" strip_eye "$work/window_high"
expect FAIL window_high "$work/window_high/Vstrip_eye"

mutant slot_wrap strip_eye.sv "s/(((slot + 1) \/ 2) % (STRIP_SLOTS \/ 2))/((slot + 1) \/ 2)/"
build_verilator "$work/slot_wrap.rtl" strip_eye "$work/slot_wrap"
expect FAIL slot_wrap "$work/slot_wrap/Vstrip_eye"

mutant plane_flags strip_eye.sv "s/window_flags.strip_1 <= |plane_strip_1;/window_flags.strip_1 <= plane_strip_1[1];/"
build_verilator "$work/plane_flags.rtl" strip_eye "$work/plane_flags"
expect FAIL plane_flags "$work/plane_flags/Vstrip_eye"

mutant gamma_slot color_gamma_eye.sv "s/assign queue_pop = !valid\[4\]/assign queue_pop = !valid[3]/"
build_verilator "$work/gamma_slot.rtl" color_gamma_eye "$work/gamma_slot"
expect FAIL gamma_slot "$work/gamma_slot/Vcolor_gamma_eye"

mutant flag_gate strip_eye.sv "s/strip_0_out <= valid\[STRIP_LATENCY-1\] && /strip_0_out <= /"
build_icarus "$work/flag_gate.rtl" "$work/flag_gate.vvp"
expect FAIL flag_gate vvp -n "$work/flag_gate.vvp"

mutant saturation_gate strip_eye.sv "s/saturation_1_out <= valid\[STRIP_LATENCY-1\] && /saturation_1_out <= /"
build_icarus "$work/saturation_gate.rtl" "$work/saturation_gate.vvp"
expect FAIL saturation_gate vvp -n "$work/saturation_gate.vvp"

echo "all strip unit checks passed"
