#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${STRIP_WORK:-$root/build/strip}
mkdir -p "$work"
cd "$root"
export TMPDIR=/tmp

# ooc <module> <expected DP16KD> <expected MULT18X18D> <clocks>
ooc() {
  yosys -q -l "$work/$1_yosys.log" \
    -p "read_slang rtl/common/bridge_pkg.sv rtl/strip/strip_bank.sv rtl/strip/$1.sv --top $1; synth_ecp5 -nowidelut -top $1 -json $work/$1.json"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$work/$1.json" --out-of-context --freq 96 \
    --placer static --seed 1 --report "$work/$1_report.json" --log "$work/$1_pnr.log" > /dev/null 2>&1 ||
    { echo "$1: nextpnr failed, see $work/$1_pnr.log"; exit 1; }

  ebr=$(sed -n 's|.*DP16KD: *\([0-9]*\)/.*|\1|p' "$work/$1_pnr.log" | head -n 1)
  dsp=$(sed -n 's|.*MULT18X18D: *\([0-9]*\)/.*|\1|p' "$work/$1_pnr.log" | head -n 1)
  if [ "${ebr:-none}" != "$2" ] || [ "${dsp:-none}" != "$3" ]; then
    echo "$1: $ebr EBR and $dsp multipliers, expected $2 and $3"
    exit 1
  fi
  for clock in $4; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$work/$1_pnr.log" | tail -n 1)
    case "$line" in
      *"PASS at 96.00 MHz"*) echo "$1: $line" ;;
      *) echo "$1: clock $clock not met or not reported"; exit 1 ;;
    esac
  done
}

ooc strip_eye 72 18 "clk wr_clk"
ooc color_gamma_eye 3 18 "clk"
