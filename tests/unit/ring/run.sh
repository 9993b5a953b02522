#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RING_BUILD:-$root/build/ring}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
here=tests/unit/ring
status=0

cd "$root" || exit 1
mkdir -p "$out"
for file in "$cells" "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
            "$kit/lib/NLDM/fakeram_256x128.lib" "$kit/lib/NLDM/fakeram_256x64.lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

rtl="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clk_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/ring_node.sv"
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"

# lint
for top in sync_2ff reset_sync clk_gate sram_256x128 sram_256x64 ring_node; do
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $here/kit_lint.vlt $rtl $models \
       -v "$cells" --top-module $top > "$out/lint_$top.log" 2>&1; then
    echo "FAIL lint $top (see $out/lint_$top.log)"
    status=1
  else
    echo "pass lint $top"
  fi
done

# elaboration
cat > "$out/elaborate.ys" <<YS
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib
read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib
read_slang $rtl --top ring_node --top clk_gate --top sram_256x128 --top sram_256x64 --top reset_sync
hierarchy -check
proc
check -assert
YS
if TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1; then
  echo "pass elaborate"
else
  echo "FAIL elaborate (see $out/elaborate.log)"
  status=1
fi

# benches
for bench in wrappers_tb ring_node_tb; do
  rm -rf "$out/$bench"
  if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --Mdir "$out/$bench" \
       --top-module $bench $here/$bench.sv $rtl $models "$cells" > "$out/$bench.build.log" 2>&1; then
    echo "FAIL build $bench (see $out/$bench.build.log)"
    status=1
    continue
  fi
  timeout 300 "$out/$bench/V$bench" > "$out/$bench.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$out/$bench.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "FAIL $bench (exit $code, see $out/$bench.log)"
    grep "BENCH FAIL" "$out/$bench.log" | head -n 10
    status=1
  else
    echo "pass $bench"
  fi
done

exit $status
