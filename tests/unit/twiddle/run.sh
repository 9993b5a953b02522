#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TWIDDLE_BUILD:-$root/build/twiddle}
here=tests/unit/twiddle
status=0

cd "$root" || exit 1
for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing $tool"
    exit 1
  fi
done
mkdir -p "$out"

if ! python3 $here/gen_windows.py "$out/vectors" > "$out/vectors.log" 2>&1; then
  echo "FAIL vectors (see $out/vectors.log)"
  exit 1
fi

# windows with core resets at every lane count
for lanes in 2 3 4; do
  rm -rf "$out/L$lanes"
  if ! timeout 900 verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal --Mdir "$out/L$lanes" \
       -GLANES=$lanes --top-module tw_gen_window_tb $here/tw_gen_window_tb.sv rtl/tw_gen.sv rtl/sram_256x64.sv \
       tb/models/fakeram_256x64.sv > "$out/L$lanes.build.log" 2>&1; then
    echo "FAIL build at $lanes lanes (see $out/L$lanes.build.log)"
    status=1
    continue
  fi
  log="$out/L$lanes.log"
  timeout 300 "$out/L$lanes/Vtw_gen_window_tb" +vectors="$out/vectors" > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "%Error" "$log"; then
    echo "FAIL windows at $lanes lanes (exit $code, see $log)"
    status=1
  else
    echo "pass $(grep "^tw_gen windows" "$log")"
  fi
done

# Each deliberate fault must be caught: a wrong expected word by the bench, a second pass without its first
# pass or a late one by the generator's assertion and by the bench, a table write beside a request by the
# table assertion. The error limit is raised so that the bench still compares the twiddles.
declare -A caught
caught[expect]="BENCH FAIL tw_gen window"
caught[lone]="second pass without a first pass"
caught[late]="second pass without a first pass"
caught[table]="table write while a twiddle is requested"
for fault in expect lone late table; do
  log="$out/L2_$fault.log"
  timeout 300 "$out/L2/Vtw_gen_window_tb" +vectors="$out/vectors" +break=$fault +verilator+error+limit+1000 \
    > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "${caught[$fault]}" "$log" && grep -q "BENCH FAIL" "$log"; then
    echo "pass fault $fault caught"
  else
    echo "FAIL fault $fault not caught (exit $code, see $log)"
    status=1
  fi
done

# The top-level core reset test must cut at least one two-pass window between its passes at two lanes.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
rm -rf "$out/probe"
if ! timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --timescale 1ns/1ps --top-module arganil_idft_tb +define+ARGANIL_TWIDDLE_LANES=2 -Mdir "$out/probe" \
     -v "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/unit/ring/kit_lint.vlt $rtl_files \
     tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $bench_files $here/pass_reset_probe.sv \
     > "$out/probe.build.log" 2>&1; then
  echo "FAIL build of the bench with the probe (see $out/probe.build.log)"
  exit 1
fi
log="$out/probe_${PROBE_TEST:-core_reset}.log"
timeout 900 "$out/probe/Varganil_idft_tb" +test=${PROBE_TEST:-core_reset} > "$log" 2>&1
code=$?
cuts=$(sed -n 's/^probe: [0-9]* resets, \([0-9]*\) between the two passes of a window$/\1/p' "$log")
if [ $code -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || [ -z "$cuts" ] || [ "$cuts" -eq 0 ]; then
  echo "FAIL core resets between two passes: ${cuts:-none} (exit $code, see $log)"
  status=1
else
  echo "pass core resets between two passes in the top-level bench: $cuts"
fi

exit $status
