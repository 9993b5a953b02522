#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DATAPATH_BUILD:-$root/build/datapath}
here=tests/unit/datapath
status=0

cd "$root" || exit 1
for tool in verilator yosys python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing $tool"
    exit 1
  fi
done
mkdir -p "$out"

# vectors from the model
if ! python3 $here/gen_vectors.py "$out/vectors" "$@" > "$out/vectors.log" 2>&1; then
  echo "FAIL vectors (see $out/vectors.log)"
  exit 1
fi
echo "pass vectors"

declare -A files
files[bfly_wfta5]="rtl/bfly_wfta5.sv"
files[tw_lane]="rtl/tw_lane.sv"
files[tw_gen]="rtl/tw_gen.sv rtl/sram_256x64.sv"
files[bfp]="rtl/bfp.sv"
models="tb/models/fakeram_256x64.sv"
macro_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# lint, every warning counts
for top in bfly_wfta5 tw_lane tw_gen bfp; do
  if verilator --lint-only -Wall $here/lint.vlt ${files[$top]} $models --top-module $top \
       > "$out/lint_$top.log" 2>&1 && ! grep -q "%Warning" "$out/lint_$top.log"; then
    echo "pass lint $top"
  else
    echo "FAIL lint $top (see $out/lint_$top.log)"
    status=1
  fi
done

# elaboration in yosys
if [ ! -f "$macro_lib" ]; then
  echo "FAIL missing $macro_lib"
  status=1
fi
for top in bfly_wfta5 tw_lane tw_gen bfp; do
  if TMPDIR=/tmp yosys -q -l "$out/elaborate_$top.log" \
       -p "read_liberty -lib $macro_lib; read_slang ${files[$top]} --top $top; hierarchy -check -top $top; proc; opt; check -assert" \
       > /dev/null 2>&1; then
    echo "pass elaborate $top"
  else
    echo "FAIL elaborate $top (see $out/elaborate_$top.log)"
    status=1
  fi
done

# benches against the vectors
for pair in bfly_tb:bfly_wfta5 lane_tb:tw_lane tw_gen_tb:tw_gen bfp_tb:bfp; do
  bench=${pair%%:*}
  top=${pair##*:}
  rm -rf "$out/$bench"
  if ! timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --Mdir "$out/$bench" \
       --top-module $bench $here/$bench.sv ${files[$top]} $models > "$out/$bench.build.log" 2>&1; then
    echo "FAIL build $bench (see $out/$bench.build.log)"
    status=1
    continue
  fi
  timeout 300 "$out/$bench/V$bench" +vectors="$out/vectors" > "$out/$bench.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$out/$bench.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "FAIL $bench (exit $code, see $out/$bench.log)"
    grep "BENCH FAIL" "$out/$bench.log" | head -n 5
    status=1
  else
    echo "pass $bench: $(grep -v '^- ' "$out/$bench.log" | tail -n 2 | head -n 1)"
  fi
done

exit $status
