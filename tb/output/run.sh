#!/usr/bin/env bash
# Output framer, serializer and encoder tests in Verilator
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/beam/output
mkdir -p "$out"
export PYTHONPATH=model

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_output \
  -Mdir "$out/obj" -o tb_output \
  rtl/pkg/dbf_pkg.sv rtl/common/sync_bit.sv rtl/common/enc8b10b.sv rtl/common/crc32.sv \
  sim/prim/ECLKSYNCB.v sim/prim/CLKDIVF.v sim/prim/ODDRX2F.v \
  rtl/output/output_framer.sv rtl/output/output_serializer.sv tb/output/tb_output.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

python3 tb/output/line_check.py make --seed 1 --out "$out"
"$out/obj/tb_output" +words="$out/words.txt" +bits="$out/bits.txt" > "$out/sim.log"
python3 tb/output/line_check.py check --bits "$out/bits.txt" --expected "$out/expected.json"

# Listed miss: five uncorrectable words in a row after a cut line fill the four
# header words and start a false line, which spoils the next line. The run must
# fail on the line after the strays, and a pass means the list is out of date.
miss="$out/strays_miss"
mkdir -p "$miss"
python3 tb/output/line_check.py make --seed 2 --out "$miss" --plan output_strays_miss.json
"$out/obj/tb_output" +words="$miss/words.txt" +bits="$miss/bits.txt" > "$miss/sim.log"
if python3 tb/output/line_check.py check --bits "$miss/bits.txt" --expected "$miss/expected.json" > "$miss/check.txt"; then
  cat "$miss/check.txt"
  echo "FAIL five uncorrectable strays, listed as a known miss, now pass"
  exit 1
fi
grep -q "^line 2: .*FAIL" "$miss/check.txt" || { cat "$miss/check.txt"; echo "FAIL five uncorrectable strays fail other than listed"; exit 1; }
echo "five uncorrectable strays in a row: FAIL on the next line, known miss"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_enc8b10b \
  -Mdir "$out/obj_code" -o tb_enc8b10b rtl/common/enc8b10b.sv tb/output/tb_enc8b10b.sv > "$out/build_code.log" 2>&1 || { cat "$out/build_code.log"; exit 1; }
python3 tb/output/code_check.py make "$out/characters.txt"
"$out/obj_code/tb_enc8b10b" +characters="$out/characters.txt" +symbols="$out/symbols.txt" > "$out/sim_code.log"
python3 tb/output/code_check.py check "$out/symbols.txt"
