#!/usr/bin/env bash
set -euo pipefail
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=build/models
mkdir -p "$out"
cp "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$out/"
