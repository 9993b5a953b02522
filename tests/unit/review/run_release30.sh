#!/usr/bin/env bash
# SIMULATE is the simulator's command with {filelist} and {top}; plusargs are added after it.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REVIEW_BUILD:-$root/build/review30}
rtl_dir=${RTL_DIR:-rtl}
base=64aa322
here=tests/unit/review
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
unit_cycles=${UNIT_CYCLES:-1000000}
self_check=${SELF_CHECK:-1}
status=0

cd "$root" || exit 1
if [[ "${SIMULATE:-}" != *"{filelist}"* || "${SIMULATE:-}" != *"{top}"* ]]; then
  echo "FAIL SIMULATE must hold {filelist} and {top}"
  exit 1
fi
for file in "$cells" tests/cases/twiddle_table.hex; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$out"

# release 2.1's RTL with every module renamed
rm -rf "$out/r21"
mkdir -p "$out/r21"
modules=""
for file in $(git ls-tree --name-only $base rtl/ | grep '\.sv$'); do
  git show "$base:$file" > "$out/r21/$(basename "$file")" || exit 1
  modules="$modules $(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$out/r21/$(basename "$file")")"
done
rename=""
for module in $modules; do
  rename="$rename -e s/\\b$module\\b/r21_$module/g"
done
sed -i $rename "$out"/r21/*.sv
if ! grep -q "^module r21_arganil_idft" "$out/r21/arganil_idft.sv"; then
  echo "FAIL renaming release 2.1's modules"
  exit 1
fi

if ! python3 $here/cases.py "$out/cases" radices cuts > "$out/cases.log" 2>&1; then
  echo "FAIL cases (see $out/cases.log)"
  exit 1
fi

# $1 folder of the RTL under review, $2 list to write
write_lists() {
  local source=$1
  local name=$2
  printf '%s\n' "$source"/{sync_2ff,sram_256x64,bfly_wfta5,tw_gen,ring_node}.sv \
    "$out"/r21/{sync_2ff,sram_256x64,bfly_wfta5,tw_gen,ring_node}.sv tb/models/fakeram_256x64.sv \
    $here/release30_units_tb.sv > "$out/${name}_units.f"
  {
    python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/") for f in json.load(open("design.json"))["files"]))' "$source"
    ls "$out"/r21/*.sv
    echo tb/models/fakeram_256x128.sv
    echo tb/models/fakeram_256x64.sv
    echo "-v $cells"
    echo $here/release30_tb.sv
  } > "$out/${name}_top.f"
}

# An assertion of the RTL under review passes only where release 2.1's copy raises the same one in the same
# instant, as both do while the first table write clocks the loop's unknown selects (four-state only).
unpaired_assertions() {
  python3 - "$1" << 'EOF'
import re
import sys
current = {}
previous = {}
message = None
for line in open(sys.argv[1], errors='replace'):
    if line.startswith('ERROR:'):
        message = re.sub(r'^ERROR: \S+: (r21_)?', '', line.strip())
    elif message and line.strip().startswith('Time:'):
        time = line.split()[1]
        side = current if '.u_old' not in line and 'r21_' not in line else previous
        side[(time, message)] = side.get((time, message), 0) + 1
        message = None
unpaired = sum(max(0, count - previous.get(key, 0)) for key, count in current.items())
print('%d %d' % (unpaired, sum(previous.values())))
EOF
}

# $1 list, $2 top, $3 log, $4 pass word, then plusargs
simulate() {
  local list=$1
  local top=$2
  local log=$3
  local word=$4
  shift 4
  local command=${SIMULATE//\{filelist\}/$list}
  command=${command//\{top\}/$top}
  timeout ${RUN_SECONDS:-900} $command "$@" > "$log" 2>&1
  local code=$?
  local counts
  counts=$(unpaired_assertions "$log")
  if [ $code -gt 1 ] || [ "${counts%% *}" != 0 ] || ! grep -q "^$word" "$log" \
     || grep -q -E "LOCKSTEP MISMATCH|REVIEW FAIL|UNITS MISMATCH|UNITS FAIL" "$log"; then
    echo "FAIL $(basename "$log" .log) (exit $code, ${counts%% *} assertions without a twin in release 2.1's copy, see $log)"
    grep -m 5 -E "LOCKSTEP MISMATCH|REVIEW FAIL|UNITS MISMATCH|UNITS FAIL|^ERROR" "$log"
    return 1
  fi
  echo "pass $(basename "$log" .log): $(grep -E "^lockstep:|^units: .*compared" "$log" | paste -sd, -)"
  if [ "${counts#* }" != 0 ]; then
    echo "  ${counts#* } assertions raised alike by release 2.1's copy"
  fi
  grep -E "^(review|units: latency)" "$log" | sed 's/^/  /'
}

# $1 log, then the cases that must have occurred
require() {
  local log=$1
  local case_name
  shift
  for case_name in "$@"; do
    if ! grep -q "^case: $case_name, " "$log"; then
      echo "FAIL $(basename "$log" .log): the case \"$case_name\" did not occur"
      return 1
    fi
  done
}

radix_cases=("window radix code 0" "window radix code 1" "window radix code 2" "window radix code 3")

# $1 name of the lists; the runs of the review, each of which must pass
review_runs() {
  local name=$1
  local failed=0
  simulate "$out/${name}_units.f" release30_units_tb "$out/${name}_units.log" "UNITS PASS" +cycles=$unit_cycles || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_radices.log" "REVIEW PASS" \
    +cases=$out/cases/radices +run=radices || failed=1
  require "$out/${name}_radices.log" "${radix_cases[@]}" || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_radices_904.log" "REVIEW PASS" \
    +cases=$out/cases/radices +run=radices +core_period_ns=0.904 || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_core_resets_cuts.log" "REVIEW PASS" \
    +cases=$out/cases/cuts +run=core_resets +step=29 || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_core_resets_radices.log" "REVIEW PASS" \
    +cases=$out/cases/radices +run=core_resets +step=1499 || failed=1
  require "$out/${name}_core_resets_radices.log" "core reset in mid-traffic" \
    "descriptor or beat offered in the first cycle after a core reset" "out_ready low at the core reset's release" \
    || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_ring_resets.log" "REVIEW PASS" \
    +cases=$out/cases/radices +run=ring_resets || failed=1
  require "$out/${name}_ring_resets.log" "ring reset in mid-traffic" "ring reset inside a packet" \
    "access in the first ring cycle after the ring reset" || failed=1
  simulate "$out/${name}_top.f" release30_tb "$out/${name}_scan.log" "REVIEW PASS" \
    +cases=$out/cases/radices +run=scan || failed=1
  require "$out/${name}_scan.log" "capture with out_ready low" "capture with out_ready toggling" "shift" || failed=1
  return $failed
}

rm -rf "$out/current"
mkdir -p "$out/current"
if ! cp "$rtl_dir"/*.sv "$out/current/"; then
  echo "FAIL no RTL in $rtl_dir"
  exit 1
fi
write_lists "$out/current" current
review_runs current || status=1

# Each changed unit with one fault put in must fail the review.
if [ "$self_check" = 1 ]; then
  mutants=(
    "ring_node|assign send_slot = send_wait \&\& !ring_in_valid;|assign send_slot = send_wait;"
    "bfly_wfta5|high_carry = words\[0\]\[17:9\] + words\[1\]\[17:9\] + 9'd1;|high_carry = words[0][17:9] + words[1][17:9];"
    "tw_gen|booth_digits\[k\]\[2\] = digit\[2\] ^ negate;|booth_digits[k][2] = digit[2];"
    "out_unit|\.enable(out_load)|.enable(out_ready)"
  )
  for mutant in "${mutants[@]}"; do
    IFS='|' read -r unit pattern replacement <<< "$mutant"
    name=mutant_$unit
    rm -rf "$out/$name"
    cp -r "$out/current" "$out/$name"
    sed -i "s/$pattern/$replacement/" "$out/$name/$unit.sv"
    if cmp -s "$out/current/$unit.sv" "$out/$name/$unit.sv"; then
      echo "FAIL self-check: the fault in $unit.sv was not put in"
      status=1
      continue
    fi
    write_lists "$out/$name" "$name"
    if review_runs "$name" > "$out/$name.result" 2>&1; then
      echo "FAIL self-check: the review passes with a fault in $unit.sv"
      status=1
    else
      echo "pass self-check: a fault in $unit.sv fails $(grep -c "^FAIL" "$out/$name.result") runs"
    fi
  done
fi
exit $status
