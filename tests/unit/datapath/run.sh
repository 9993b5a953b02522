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

# lint, every warning counts; the generator also in its two-lane form
for unit in bfly_wfta5 tw_lane tw_gen tw_gen:2 bfp; do
  top=${unit%%:*}
  name=${unit/:/_L}
  lanes=${unit#$top}
  if verilator --lint-only -Wall $here/lint.vlt ${files[$top]} $models --top-module $top \
       ${lanes:+-GTWIDDLE_LANES=${lanes#:}} > "$out/lint_$name.log" 2>&1 && ! grep -q "%Warning" "$out/lint_$name.log"; then
    echo "pass lint $name"
  else
    echo "FAIL lint $name (see $out/lint_$name.log)"
    status=1
  fi
done

# elaboration in yosys
if [ ! -f "$macro_lib" ]; then
  echo "FAIL missing $macro_lib"
  status=1
fi
for unit in bfly_wfta5 tw_lane tw_gen tw_gen:2 bfp; do
  top=${unit%%:*}
  name=${unit/:/_L}
  lanes=${unit#$top}
  if TMPDIR=/tmp yosys -q -l "$out/elaborate_$name.log" \
       -p "read_liberty -lib $macro_lib; read_slang ${files[$top]} --top $top ${lanes:+-G TWIDDLE_LANES=${lanes#:}}; hierarchy -check -top $top; proc; opt; check -assert" \
       > /dev/null 2>&1; then
    echo "pass elaborate $name"
  else
    echo "FAIL elaborate $name (see $out/elaborate_$name.log)"
    status=1
  fi
done

# benches against the vectors; the generator's bench also at two lanes, where it sends second passes
for entry in bfly_tb:bfly_wfta5 lane_tb:tw_lane tw_gen_tb:tw_gen tw_gen_tb:tw_gen:2 bfp_tb:bfp; do
  bench=${entry%%:*}
  pair=${entry#*:}
  top=${pair%%:*}
  lanes=${pair#$top}
  [ -n "$lanes" ] && bench_dir=${bench}_L${lanes#:} || bench_dir=$bench
  rm -rf "$out/$bench_dir"
  if ! timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --Mdir "$out/$bench_dir" \
       ${lanes:+-GLANES=${lanes#:}} --top-module $bench $here/$bench.sv ${files[$top]} $models > "$out/$bench_dir.build.log" 2>&1; then
    echo "FAIL build $bench_dir (see $out/$bench_dir.build.log)"
    status=1
    continue
  fi
  timeout 300 "$out/$bench_dir/V$bench" +vectors="$out/vectors" > "$out/$bench_dir.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$out/$bench_dir.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$bench_dir.log"; then
    echo "FAIL $bench_dir (exit $code, see $out/$bench_dir.log)"
    grep "BENCH FAIL" "$out/$bench_dir.log" | head -n 5
    status=1
  else
    echo "pass $bench_dir: $(grep -v '^- ' "$out/$bench_dir.log" | tail -n 2 | head -n 1)"
  fi
done

exit $status
