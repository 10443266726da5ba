#!/usr/bin/env bash
# Four-state reset check of the RTL top in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-build/sim-checks/xcheck}
sram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x32.v

if [[ ! -f $sram ]]; then
  echo "XCHECK FAIL no SRAM model at $sram"
  exit 1
fi
mkdir -p "$work"

# Icarus rejects the edge path in the SRAM model's specify block, so the
# model is read without that block.
iverilog -g2005-sv -o "$work/xcheck.vvp" -I "$rtl" -s xcheck_tb \
  tb/xcheck_tb.v tb/scan_shift_clock_gate.v "$rtl"/cnm*.v \
  <(sed '/^ *specify/,/^ *endspecify/d' "$sram") \
  2> >(grep -v "Using SystemVerilog 'N bit vector" >&2)

vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
tail -n 1 "$work/xcheck.log" | grep -qx "XCHECK PASS"
