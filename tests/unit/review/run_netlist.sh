#!/usr/bin/env bash
# SIMULATE is the simulator's command with {filelist} and {top}. NETLIST=rtl runs reset_window_tb.sv on the RTL
# alone through Verilator, which runs the flat netlist too slowly to be of use.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REVIEW_BUILD:-$root/build/review_netlist}
netlist=${NETLIST:-$root/build/metal/final.v}
rtl_dir=${RTL_DIR:-rtl}
lanes=${LANES:-2}
jobs=${JOBS:-3}
runs=${RUNS-window_cuts refused_writes}
tb_tests=${TB_TESTS-core_reset ring_reset test_mode}
here=tests/unit/review
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
status=0

cd "$root" || exit 1
if [ "$netlist" != rtl ] && [ ! -s "$netlist" ]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi
if [ "$netlist" != rtl ] && [[ "${SIMULATE:-}" != *"{filelist}"* || "${SIMULATE:-}" != *"{top}"* ]]; then
  echo "FAIL SIMULATE must hold {filelist} and {top}"
  exit 1
fi
rm -rf "$out/rtl" && mkdir -p "$out/rtl"
if ! cp "$rtl_dir"/*.sv "$out/rtl/"; then
  echo "FAIL no RTL in $rtl_dir"
  exit 1
fi
sed -i 's/^module arganil_idft\b/module arganil_idft_new/' "$out/rtl/arganil_idft.sv"
if ! grep -q "^module arganil_idft_new" "$out/rtl/arganil_idft.sv"; then
  echo "FAIL renaming the RTL's top"
  exit 1
fi
if ! python3 $here/cases.py "$out/cases" > "$out/cases.log" 2>&1; then
  echo "FAIL cases (see $out/cases.log)"
  exit 1
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/rtl/") for f in json.load(open("design.json"))["files"]))' "$out")
macros="$root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram_256x64.sv"

judge() {
  local log=$1
  local name=$2
  local word=$3
  if ! grep -q "$word" "$log" || grep -q -E "%Error|ERROR|FATAL|BENCH FAIL|REVIEW FAIL|LOCKSTEP FAIL|NETLIST MISMATCH" "$log" \
     || ! grep -q "^lockstep:" "$log"; then
    echo "FAIL $name (see $log)"
    grep -m 8 -E "NETLIST MISMATCH|REVIEW FAIL|%Error|ERROR|FATAL|BENCH FAIL|FAIL" "$log"
    return 1
  fi
  echo "pass $name, $(grep "^lockstep:" "$log")"
  grep -E "^(window cuts|refused writes):" "$log" | sed 's/^/  /'
}

case_of() {
  case $1 in
    window_cuts) echo cuts ;;
    refused_writes) echo longest ;;
    *) return 1 ;;
  esac
}

# at most $jobs runs at a time, each verdict in a file of its own
results=()
launch() {
  local result=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" > "$result" 2>&1 &
  results+=("$result")
}

if [ "$netlist" = rtl ]; then
  rm -rf "$out/window"
  if timeout 1800 verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
       --x-assign unique --timescale 1ns/1ps --top-module reset_window_tb +define+ARGANIL_TWIDDLE_LANES=$lanes \
       -Mdir "$out/window" -v "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" $rtl $here/rtl_stand_in.sv $macros \
       $here/reset_window_tb.sv > "$out/window.build.log" 2>&1; then
    for run in $runs; do
      if ! name=$(case_of $run); then
        echo "FAIL unknown run $run"
        status=1
        continue
      fi
      rtl_run() {
        timeout 3600 "$out/window/Vreset_window_tb" +run=$1 +cases="$out/cases/$2" +verilator+rand+reset+2 \
          +verilator+error+limit+1000 ${PLUSARGS:-} > "$out/$1.log" 2>&1
        judge "$out/$1.log" "$1" "REVIEW PASS"
      }
      launch "$out/$run.result" rtl_run $run $name
    done
  else
    echo "FAIL build of the window bench (see $out/window.build.log)"
    status=1
  fi
else
  sed 's/^module arganil_idft\b/module arganil_idft_net/' "$netlist" > "$out/netlist.v"
  if ! grep -q "^module arganil_idft_net" "$out/netlist.v"; then
    echo "FAIL renaming the netlist's top"
    exit 1
  fi
  if ! cells=$(python3 $here/netlist_models.py "$out/netlist.v" --wrappers "$out/vt_wrappers.v" --cell-models "$cell_models"); then
    echo "FAIL cell models"
    exit 1
  fi
  for bench in reset_window_tb:$root/$here/reset_window_tb.sv arganil_idft_tb:$root/tb/arganil_idft_tb.sv; do
    printf '%s\n' "+define+ARGANIL_TWIDDLE_LANES=$lanes" $rtl "$out/netlist.v" "$out/vt_wrappers.v" $cells \
      "$root/$here/netlist_lockstep.sv" $macros "${bench#*:}" > "$out/${bench%%:*}.f"
  done
  net_run() {
    local top=$1
    local log=$2
    local word=$3
    shift 3
    local command=${SIMULATE//\{filelist\}/$out/$top.f}
    command=${command//\{top\}/$top}
    timeout 7200 $command "$@" ${PLUSARGS:-} > "$log" 2>&1
    judge "$log" "$(basename "$log" .log)" "$word"
  }
  for run in $runs; do
    if ! name=$(case_of $run); then
      echo "FAIL unknown run $run"
      status=1
      continue
    fi
    launch "$out/$run.result" net_run reset_window_tb "$out/$run.log" "REVIEW PASS" +run=$run +cases="$out/cases/$name"
  done
  for test in $tb_tests; do
    args=$(python3 -c 'import json, sys; print([p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]][0])' "$test")
    launch "$out/tb_$test.result" net_run arganil_idft_tb "$out/tb_$test.log" "BENCH PASS" $args
  done
fi
wait
for result in "${results[@]}"; do
  cat "$result"
  if ! grep -q "^pass" "$result"; then
    status=1
  fi
done
if [ ${#results[@]} -eq 0 ]; then
  echo "FAIL nothing ran"
  status=1
fi
exit $status
