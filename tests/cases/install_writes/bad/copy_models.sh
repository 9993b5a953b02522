#!/usr/bin/env bash
set -euo pipefail
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=build/models
mkdir -p "$out"
cp "$out/vt_wrappers.v" "$kit/verilog/stdcell/"
cd "$kit"
touch verilog/stamp
