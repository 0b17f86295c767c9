#!/usr/bin/env bash
# Lint the whole design with Verilator and with yosys's SystemVerilog frontend
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/lint

verilator --lint-only -Wall --top-module dbf_top flow/lint.vlt -f flow/rtl.f 2>&1 | tee build/lint/verilator.log
yosys -q -l build/lint/yosys.log -p "read_slang -f flow/rtl.f --top dbf_top; hierarchy -check -top dbf_top"
BUILD=$PWD/build/lint bash tb/sram/synth.sh --elaborate
echo "lint passed"
