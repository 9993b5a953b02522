#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${HALT_RTL:-rtl}
out=${HALT_BUILD:-$root/build/halt}
here=$root/tests/unit/halt
bench=halt_tb
seed=${HALT_SEED:-1}
status=0
started=$SECONDS

cd "$root" || exit 1
if ! command -v verilator > /dev/null; then
  echo "FAIL missing verilator"
  echo "FAIL halt bench"
  exit 1
fi
rtl=""
for module in sync_2ff reset_sync ring_node; do
  if [ ! -f "$rtl_dir/$module.sv" ]; then
    echo "FAIL missing $rtl_dir/$module.sv"
    echo "FAIL halt bench"
    exit 1
  fi
  rtl="$rtl $rtl_dir/$module.sv"
done
mkdir -p "$out"

# lint
if verilator --lint-only -Wall --timescale 1ns/1ps $rtl --top-module ring_node > "$out/lint.log" 2>&1; then
  echo "pass lint ring_node"
else
  echo "FAIL lint ring_node (see $out/lint.log)"
  status=1
fi

# bench
rm -rf "$out/$bench"
if ! timeout 300 verilator --binary --timing -j 2 -Wno-fatal --Mdir "$out/$bench" --top-module $bench \
     $here/$bench.sv $rtl > "$out/$bench.build.log" 2>&1; then
  echo "FAIL build $bench (see $out/$bench.build.log)"
  status=1
else
  timeout 300 "$out/$bench/V$bench" +verilator+seed+$seed +verilator+quiet > "$out/$bench.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$out/$bench.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "FAIL $bench (exit $code, see $out/$bench.log)"
    grep "BENCH FAIL" "$out/$bench.log" | head -n 10
    status=1
  else
    grep -E "^(directed|random):" "$out/$bench.log"
    echo "pass $bench"
  fi
fi

if [ $status -eq 0 ]; then
  echo "PASS halt bench, $rtl_dir, seed $seed, $((SECONDS - started)) s"
else
  echo "FAIL halt bench, $rtl_dir, seed $seed, $((SECONDS - started)) s"
fi
exit $status
