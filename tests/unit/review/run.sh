#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REVIEW_BUILD:-$root/build/review}
rtl_dir=${RTL_DIR:-rtl}
lanes=${LANES:-2}
jobs=${JOBS:-3}
parts=${PARTS:-locked review units gates}
review_runs=${REVIEW_RUNS:-cuts halt halt270 table_cut table_cut_reset}
base=9ac3358
here=tests/unit/review
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

cd "$root" || exit 1
for tool in verilator python3 git; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing $tool"
    exit 1
  fi
done
mkdir -p "$out"

# release 1.3's RTL with every module renamed, and the RTL under review with its top renamed
rm -rf "$out/r13" "$out/current"
mkdir -p "$out/r13" "$out/current"
modules=""
for file in $(git ls-tree --name-only $base rtl/ | grep '\.sv$'); do
  git show "$base:$file" > "$out/r13/$(basename "$file")" || exit 1
  modules="$modules $(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$out/r13/$(basename "$file")")"
done
rename=""
for module in $modules; do
  rename="$rename -e s/\\b$module\\b/r13_$module/g"
done
sed -i $rename "$out"/r13/*.sv
if ! cp "$rtl_dir"/*.sv "$out/current/"; then
  echo "FAIL no RTL in $rtl_dir"
  exit 1
fi
sed -i 's/^module arganil_idft\b/module arganil_idft_new/' "$out/current/arganil_idft.sv"
if ! grep -q "^module arganil_idft_new" "$out/current/arganil_idft.sv" || ! grep -q "^module r13_arganil_idft" "$out/r13/arganil_idft.sv"; then
  echo "FAIL renaming the two tops"
  exit 1
fi

part() {
  [[ " $parts " == *" $1 "* ]]
}

for name in $parts; do
  if [[ " locked review units gates " != *" $name "* ]]; then
    echo "FAIL unknown part $name"
    exit 1
  fi
done

# directed cases from the model
if ! python3 $here/cases.py "$out/cases" ${CASES:-} > "$out/cases.log" 2>&1; then
  echo "FAIL cases (see $out/cases.log)"
  exit 1
fi

tests=${TESTS-$(python3 -c 'import json; print(" ".join(p.split()[0].split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')}
current=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/current/") for f in json.load(open("design.json"))["files"]))' "$out")
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
common="$current $out/r13/*.sv $here/lockstep.sv $here/window_probe.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"

build() {
  local top=$1
  local name=$2
  shift 2
  rm -rf "$out/$name"
  if ! timeout 1800 verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ns/1ps --top-module $top +define+ARGANIL_TWIDDLE_LANES=$lanes -Mdir "$out/$name" \
       -v "$cells" tests/unit/ring/kit_lint.vlt $common "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL build of $name (see $out/$name.build.log)"
    return 1
  fi
}

# One run of a bench: it must pass by its own check, and neither the lockstep nor the probe may object.
# Probe counts that a case must reach are given as "field:minimum", the field being the line number of the
# probe's summary and the word in it.
judge() {
  local log=$1
  local name=$2
  local word=$3
  shift 3
  local summary
  summary=$(grep "^lockstep:" "$log")
  # Release 1.3 keeps fault V1, so a run that shows it is judged without the lockstep and without the
  # assertions of release 1.3's copy (u_old).
  local faults="%Error|Assertion failed|BENCH FAIL|REVIEW FAIL|LOCKSTEP|PROBE FAIL"
  local ignored="^$"
  if [ -n "${WITHOUT_LOCKSTEP:-}" ]; then
    faults="%Error|Assertion failed|BENCH FAIL|REVIEW FAIL|PROBE FAIL"
    ignored="\\.u_old\\."
  fi
  if ! grep -q "$word" "$log" || grep -v -E "$ignored" "$log" | grep -q -E "$faults" || [ -z "$summary" ]; then
    echo "FAIL $name at $lanes lanes (see $log)"
    grep -m 5 -E "LOCKSTEP MISMATCH|PROBE FAIL|REVIEW FAIL|%Error|BENCH FAIL" "$log"
    return 1
  fi
  for need in "$@"; do
    local line=${need%%:*}
    local rest=${need#*:}
    local field=${rest%%:*}
    local minimum=${rest#*:}
    local count
    count=$(grep "^probe:" "$log" | sed -n "${line}p" | awk -v f="$field" '{print $f}')
    if [ -z "$count" ] || [ "$count" -lt "$minimum" ]; then
      echo "FAIL $name at $lanes lanes: the case did not occur ($(grep "^probe:" "$log" | sed -n "${line}p"))"
      return 1
    fi
  done
  echo "pass $name at $lanes lanes, $summary"
  grep -E "^(probe|cuts|halt|table cut):" "$log" | sed 's/^/  /'
}

run_locked() {
  local test=$1
  local args
  args=$(python3 -c 'import json, sys; print([p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]][0])' "$test" 2>/dev/null || echo "+test=$test")
  local log="$out/L${lanes}_${test//,/_}.log"
  timeout 3600 "$out/locked_L$lanes/Varganil_idft_tb" $args > "$log" 2>&1
  judge "$log" "$test" "BENCH PASS"
}

run_case() {
  local name=$1
  shift
  local log="$out/L${lanes}_case_$name.log"
  timeout 3600 "$out/locked_L$lanes/Varganil_idft_tb" +test=lengths +cases="$out/cases/$name" > "$log" 2>&1
  judge "$log" "case $name" "BENCH PASS" "$@"
}

run_review() {
  local run=$1
  local name=$2
  shift 2
  local log="$out/L${lanes}_${run}_$name.log"
  # an assertion is reported and the run goes on, so that the output beats are still compared
  timeout 3600 "$out/review_L$lanes/Vreview_tb" +run=$run +cases="$out/cases/$name" +verilator+error+limit+1000 \
    ${PLUSARGS:-} > "$log" 2>&1
  judge "$log" "$run $name" "REVIEW PASS" "$@"
}

# at most $jobs runs at a time, each verdict in a file of its own
started=()
launch() {
  local result=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" > "$result" 2>&1 &
  started+=("$result")
}

# The locked testbench in lockstep with release 1.3, its runs and then the directed cases. Cases order and
# pairs must give a dual radix 2 window right after the last window of another user's radix 5, a second pass
# whose first pass follows another stage directly, and a stage that reads the set that the stage before writes.
if ! part locked; then
  :
elif build arganil_idft_tb locked_L$lanes $bench_files; then
  for test in $tests; do
    launch "$out/L${lanes}_${test//,/_}.result" run_locked "$test"
  done
  # second passes only where the lanes are fewer than four
  passes=""
  [ "$lanes" -lt 4 ] && passes="3:2:1 3:10:1"
  launch "$out/L${lanes}_case_order.result" run_case order 2:2:1 $passes 4:2:1
  launch "$out/L${lanes}_case_pairs.result" run_case pairs 2:2:1 $passes 4:2:1
  launch "$out/L${lanes}_case_longest.result" run_case longest 1:8:6
else
  status=1
fi

# Review bench in lockstep. The table_cut runs (fault V1) are judged without it, and table_cut_reset follows
# the table writes with the second core reset of the erratum.
if ! part review; then
  :
elif build review_tb review_L$lanes $here/review_tb.sv; then
  for run in $review_runs; do
    case $run in
      cuts) launch "$out/L${lanes}_cuts.result" run_review cuts cuts 1:13:100 ;;
      halt) launch "$out/L${lanes}_halt.result" run_review halt halt ;;
      halt270) launch "$out/L${lanes}_halt270.result" run_review halt halt270 ;;
      table_cut|table_cut_reset) WITHOUT_LOCKSTEP=1 launch "$out/L${lanes}_$run.result" run_review $run cuts ;;
      *) echo "FAIL unknown review run $run"; status=1 ;;
    esac
  done
else
  status=1
fi
wait
for result in "${started[@]}"; do
  cat "$result"
  if grep -q "^FAIL" "$result"; then
    status=1
  fi
done

# the arithmetic units against release 1.3's, extremes drawn often
rm -rf "$out/units_L$lanes"
if ! part units; then
  :
elif ! timeout 1800 verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module units_tb -GLANES=$lanes -Mdir "$out/units_L$lanes" \
     "$out"/current/{bfly_wfta5,tw_lane,bfp,tw_gen,sram_256x64}.sv "$out"/r13/{bfly_wfta5,tw_lane,bfp,tw_gen,sram_256x64}.sv \
     tb/models/fakeram_256x64.sv $here/units_tb.sv > "$out/units_L$lanes.build.log" 2>&1; then
  echo "FAIL build of units_L$lanes (see $out/units_L$lanes.build.log)"
  status=1
else
  log="$out/units_L$lanes.log"
  timeout 1800 "$out/units_L$lanes/Vunits_tb" +cycles=${UNIT_CYCLES:-1000000} > "$log" 2>&1
  if grep -q "^UNITS PASS" "$log" && ! grep -q -E "%Error|UNITS MISMATCH" "$log"; then
    echo "pass units at $lanes lanes: $(grep "^units:" "$log" | sed 's/^units: //' | paste -sd, -)"
  else
    echo "FAIL units at $lanes lanes (see $log)"
    grep -m 5 -E "UNITS MISMATCH|%Error" "$log"
    status=1
  fi
fi

# the clock gates of the RTL against the table of the microarchitecture chapter
if ! part gates; then
  :
elif python3 $here/check_clock_gates.py doc/microarchitecture.rst --rtl "$rtl_dir" > "$out/clock_gates.log" 2>&1; then
  echo "pass $(cat "$out/clock_gates.log")"
else
  echo "FAIL clock gates table:"
  sed 's/^/  /' "$out/clock_gates.log"
  status=1
fi

if [ ${#started[@]} -eq 0 ] && ! part units && ! part gates; then
  echo "FAIL nothing ran (parts: $parts)"
  status=1
fi
exit $status
