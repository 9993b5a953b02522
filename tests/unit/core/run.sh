#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)

# a 12-point allocation among two others, and the 3,240-point one
if [ $# -eq 0 ]; then
  set -- "$root/tests/cases/reset_after" "$root/tests/cases/lone3240"
fi

out=${CORE_BUILD:-$root/build/core/smoke}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
here=$root/tests/unit/core
table=${TABLE:-$root/tests/cases/twiddle_table.hex}
status=0

cd "$root" || exit 1
mkdir -p "$out"
for file in "$cells" "$table"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

rtl="arganil_idft in_unit out_unit sched addr_gen compute_loop buf_banks bank_placement bfp_shift ring_node
     reset_sync sync_2ff clk_gate sram_256x128 sram_256x64 bfly_wfta5 tw_lane tw_gen bfp len_rom"
files=""
rtl_dir=${RTL_DIR:-rtl}
for module in $rtl; do
  if [ ! -f "$rtl_dir/$module.sv" ]; then
    echo "FAIL missing $rtl_dir/$module.sv"
    exit 1
  fi
  files="$files $rtl_dir/$module.sv"
done

if ! verilator --binary --timing -j 2 --assert ${VFLAGS:-} -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module core_smoke_tb -Mdir "$out/obj" \
     tests/unit/ring/kit_lint.vlt $files tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
     -v "$cells" "$here/core_smoke_tb.sv" > "$out/build.log" 2>&1; then
  echo "FAIL build (see $out/build.log)"
  exit 1
fi

for case in "$@"; do
  name=$(basename "$case")
  log="$out/$name.log"
  "$out/obj/Vcore_smoke_tb" +case="$case" +table="$table" +actual="$out/$name.actual.hex" ${FLOAT:++noexpect} ${PLUSARGS:-} > "$log" 2>&1
  if ! grep -q "SMOKE PASS" "$log" || grep -q -E "%Error|Assertion failed|\\[.*\\] .*error" "$log"; then
    echo "FAIL $name (see $log)"
    status=1
    continue
  fi
  if [ ! -f "$case/out.hex" ] || [ -n "${FLOAT:-}" ]; then
    if ! python3 "$here/vectors.py" check "$case" "$out/$name.actual.hex" >> "$log" 2>&1; then
      echo "FAIL $name float check (see $log)"
      status=1
      continue
    fi
  fi
  echo "PASS $name $(grep -o 'at cycle [0-9]*' "$log" | tail -1)"
done
exit $status
