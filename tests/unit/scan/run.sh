#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${RTL_DIR:-rtl}
out=${SCAN_BUILD:-$root/build/scan}
here=$root/tests/unit/scan
bench=scan_tb
seeds=${SCAN_SEEDS:-1 2 3 4 5 6 7 8}
lane_counts=${SCAN_LANES:-2 3 4}
jobs=${SCAN_JOBS:-4}
limit=${SCAN_TIMEOUT:-300}
table=${TABLE:-$root/tests/cases/twiddle_table.hex}
cases="$root/tests/cases/lone3240 $root/tests/cases/lone3072"
passed=0
failed=0
started=$SECONDS

cd "$root" || exit 1

# every run reports a line, also when nothing can run
fail_all() {
  for lanes in $lane_counts; do
    for seed in $seeds; do
      echo "FAIL L$lanes seed $seed ($1)"
    done
  done
  echo "FAIL scan bench, $rtl_dir, $((SECONDS - started)) s"
  exit 1
}

if ! command -v verilator > /dev/null; then
  fail_all "missing verilator"
fi
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cells" "$table" $(for case in $cases; do echo $case/desc.hex $case/smp.hex $case/count.hex $case/out.hex; done); do
  if [ ! -f "$file" ]; then
    fail_all "missing $file"
  fi
done
rtl=""
for module in arganil_idft in_unit out_unit sched addr_gen compute_loop buf_banks bank_placement bfp_shift ring_node \
              reset_sync sync_2ff clk_gate sram_256x128 sram_256x64 bfly_wfta5 tw_lane tw_gen bfp len_rom; do
  if [ ! -f "$rtl_dir/$module.sv" ]; then
    fail_all "missing $rtl_dir/$module.sv"
  fi
  rtl="$rtl $rtl_dir/$module.sv"
done
mkdir -p "$out"

# one build for each lane count
declare -A built
for lanes in $lane_counts; do
  rm -rf "$out/L$lanes"
  mkdir -p "$out/L$lanes"
  if timeout 900 verilator --binary --timing -j "$jobs" --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
       --timescale 1ns/1ps --top-module $bench -GLANES=$lanes -Mdir "$out/L$lanes/obj" \
       tests/unit/ring/kit_lint.vlt $rtl tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
       -v "$cells" "$here/$bench.sv" > "$out/L$lanes/build.log" 2>&1; then
    built[$lanes]=1
  else
    built[$lanes]=0
  fi
done

# exits by seed: none, one or more edges of each clock between the resets and the fall of scan_en (an empty
# plan draws two to eight core and two to four ring edges)
exit_plans=("+exit_running" "+exit_core=0 +exit_ring=0" "+exit_core=1 +exit_ring=0" "+exit_core=0 +exit_ring=1"
            "+exit_running" "+exit_core=1 +exit_ring=1" "" "+exit_core=0")

# runs, at most jobs at once
run_index=0
for lanes in $lane_counts; do
  for seed in $seeds; do
    [ "${built[$lanes]}" = 1 ] || continue
    set -- $cases
    shift $((seed % $#))
    log="$out/L$lanes/seed$seed.log"
    exit_plan=${exit_plans[$(( (seed - 1) % ${#exit_plans[@]} ))]}
    ( timeout "$limit" "$out/L$lanes/obj/V$bench" +verilator+seed+$seed +case="$1" +table="$table" $exit_plan > "$log" 2>&1
      echo $? > "$log.code" ) &
    run_index=$((run_index + 1))
    if [ $((run_index % jobs)) -eq 0 ]; then
      wait
    fi
  done
done
wait

for lanes in $lane_counts; do
  for seed in $seeds; do
    log="$out/L$lanes/seed$seed.log"
    if [ "${built[$lanes]}" != 1 ]; then
      echo "FAIL L$lanes seed $seed (build, see $out/L$lanes/build.log)"
      failed=$((failed + 1))
      continue
    fi
    code=$(cat "$log.code" 2>/dev/null || echo none)
    first=$(grep -m 1 -E "%Error|Assertion failed|SCAN FAIL" "$log")
    if [ "$code" = 124 ]; then
      echo "FAIL L$lanes seed $seed (time-out, see $log)"
      failed=$((failed + 1))
    elif [ "$code" != 0 ] || [ -n "$first" ] || ! grep -q "^SCAN PASS" "$log"; then
      echo "FAIL L$lanes seed $seed (exit $code, see $log): ${first:-no SCAN PASS}"
      failed=$((failed + 1))
    else
      echo "PASS L$lanes seed $seed: $(grep -m 1 "^plan:" "$log" | sed "s/^plan: lanes [0-9]*, //"); $(grep -m 1 "^exit:" "$log" | sed "s/^exit: //"); $(grep -m 1 "^case " "$log" | sed "s|$root/tests/cases/||")"
      passed=$((passed + 1))
    fi
  done
done

echo "scan: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "PASS scan bench, $rtl_dir, $((SECONDS - started)) s"
  exit 0
fi
echo "FAIL scan bench, $rtl_dir, $((SECONDS - started)) s"
exit 1
