#!/bin/bash
# Gate-level smoke test: the top-level testbench and the cases of
# tests/cases/gate.list on the synthesized netlist.
set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/release/gate}
[[ $out == /* ]] || out=$root/$out
# CASE runs one case in place of the list
case_list=tests/cases/gate.list
case_names=${CASE:-$(awk '!/^#/ && NF {print $1}' "$case_list")}
limit=${CASE_TIMEOUT:-1800}
mkdir -p "$out"

# MEASURE=1 binds the residency probes into the netlist and runs the case
# alone. NETLIST names a synthesized JSON netlist to use instead of a fresh
# synthesis, so that the figures belong to the netlist that was routed.
measure=${MEASURE:-0}
netlist_json=${NETLIST:-}

for tool in yosys yosys-config verilator make timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

library=$(yosys-config --datdir)/ecp5
[[ -n $case_names ]] || { echo "FAIL: no case in $case_list"; exit 1; }
for file in "$library/cells_sim.v" "$library/cells_bb.v" $(printf 'tests/cases/%s.case ' $case_names); do
  [[ -f $file ]] || { echo "FAIL: $file not found"; exit 1; }
done

# cell models against the netlist of a small design that uses their modes
check=$out/cell_check
rm -rf "$check"
mkdir -p "$check"
if ! TMPDIR=/tmp yosys -q -l "$check/synth.log" -p "read_slang --unroll-limit=20000 -v $library/cells_bb.v \
      tb/gate/cell_check.sv --top primitive_modes; synth_ecp5 -nowidelut -top primitive_modes; \
      rename primitive_modes primitive_modes_gate; write_verilog -noattr $check/primitive_modes_gate.v" \
      > /dev/null 2>&1 ||
   ! verilator --binary --timing -Wno-fatal -Wno-MODDUP +incdir+$library --top-module cell_check \
      tb/gate/cells/*.sv "$check/primitive_modes_gate.v" "$library/cells_sim.v" tb/gate/cell_check.sv \
      -Mdir "$check/obj" -j "${JOBS:-3}" > "$check/build.log" 2>&1; then
  echo "FAIL: cell model check build (see $check)"
  exit 1
fi
if ! "$check/obj/Vcell_check" > "$check/run.log" 2>&1 || ! grep -q "^PASS" "$check/run.log"; then
  grep -E "ERROR|Fatal" "$check/run.log" | head
  echo "FAIL: cell models disagree with the netlist"
  exit 1
fi
grep "^PASS" "$check/run.log"

packages="rtl/common/bridge_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/bridge_pkg.sv$')"
design=$(ls rtl/*/*.sv | grep -v '_pkg\.sv$')

# synthesis, as in the synth target of the top-level Makefile, skipped while
# its inputs and the tool are unchanged
stamp=$({ sha256sum $packages $design "$library/cells_bb.v"; yosys -V; } | sha256sum | cut -d' ' -f1)
if [[ -n $netlist_json ]]; then
  [[ -f $netlist_json ]] || { echo "FAIL: $netlist_json not found"; exit 1; }
  stamp=$({ sha256sum "$netlist_json"; yosys -V; } | sha256sum | cut -d' ' -f1)
fi
if [[ -f $out/bridge_top_netlist.v && -f $out/netlist.sha256 && $(cat "$out/netlist.sha256") == "$stamp" ]]; then
  echo "netlist up to date"
elif [[ -n $netlist_json ]]; then
  rm -f "$out/netlist.sha256"
  if ! yosys -q -l "$out/convert.log" -p "read_json $netlist_json; write_verilog -noattr $out/bridge_top_netlist.v" \
      > /dev/null 2>&1; then
    tail -5 "$out/convert.log"
    echo "FAIL: netlist conversion"
    exit 1
  fi
  echo "$stamp" > "$out/netlist.sha256"
  echo "netlist from $netlist_json"
else
  rm -f "$out/netlist.sha256"
  start=$(date +%s)
  if ! TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_slang -v $library/cells_bb.v $(echo $packages $design) \
      --top bridge_top; synth_ecp5 -nowidelut -top bridge_top; tee -q -o $out/utilization.txt stat; \
      write_verilog -noattr $out/bridge_top_netlist.v" > /dev/null 2>&1; then
    tail -5 "$out/synth.log"
    echo "FAIL: synthesis"
    exit 1
  fi
  echo "$stamp" > "$out/netlist.sha256"
  echo "synthesis $(( $(date +%s) - start )) s"
fi

# Build the testbench against the netlist through the variables of its own
# Makefile. The cell models of tb/gate come first, so that they replace the
# empty DP16KD of cells_sim.v, and the probes of the testbench point at the
# bound copies of the eye_control outputs.
start=$(date +%s)
netlist_sources="$(echo "$root"/tb/gate/cells/*.sv) $out/bridge_top_netlist.v $(echo "$root"/sim/cells/*.sv) \
  $library/cells_sim.v $root/tb/gate/gate_probes.sv"
if [[ $measure == 1 ]]; then
  netlist_sources="$netlist_sources $root/tb/gate/measure.sv $root/tb/gate/measure_gate.sv"
fi
if ! make -C tb/top BUILD="$out" JOBS="${JOBS:-3}" RTL_SOURCES="$netlist_sources" \
    VERILATOR="verilator -Wno-MODDUP +incdir+$library +define+PROBE_LEFT=dut.left_probe +define+PROBE_RIGHT=dut.right_probe" \
    all > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "FAIL: netlist testbench build"
  exit 1
fi
echo "netlist testbench build $(( $(date +%s) - start )) s"

if [[ $measure == 1 ]]; then
  case_name=${CASE:-gate_smoke}
  rm -rf "$out/cases"
  mkdir -p "$out/cases"
  cp "tests/cases/$case_name.case" "$out/cases/"
  printf '%s pass\n' "$case_name" > "$out/cases/measure.list"
  JOBS=1 CASE_TIMEOUT=$limit tb/top/run_cases.sh "$out/bridge/tb_bridge" "$out/cases/measure.list" "$out/logs" || exit 1
  exec python3 flow/residency_check.py "$out/logs/$case_name.log"
fi

# The cases run beside the planted pixel error of the CI list, which must fail
# as planted on the netlist too. The case runner looks for case files beside
# its list. Without the mailbox and count probes the counters step cannot
# judge the eye-state counters, so the gate cases read every counter against
# values fixed by their own faults.
planted=$(grep -E "^flipped_pixel[[:space:]]+fail" tests/cases/cases.list)
[[ -n $planted ]] || { echo "FAIL: no planted case in tests/cases/cases.list"; exit 1; }
rm -rf "$out/cases"
mkdir -p "$out/cases"
for name in $case_names flipped_pixel; do
  cp "tests/cases/$name.case" "$out/cases/"
done
{
  printf '%s pass\n' $case_names
  echo "$planted"
} > "$out/cases/smoke.list"
start=$(date +%s)
JOBS=${CASE_JOBS:-4} CASE_TIMEOUT=$limit tb/top/run_cases.sh "$out/bridge/tb_bridge" "$out/cases/smoke.list" "$out/logs"
status=$?
echo "cases $(( $(date +%s) - start )) s"
exit $status
