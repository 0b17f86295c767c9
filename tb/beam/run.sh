#!/usr/bin/env bash
# Beam unit tests in Verilator, bit-exact against the model
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/beam/beam
seed=${SEED:-1}
mkdir -p "$out"
export PYTHONPATH=model

# the model's rounding of ties decides the unit's HALF_EVEN parameter
half_even=$(python3 -c "from dbf_model import fixed; print(int(getattr(fixed, 'HALF_EVEN', False)))")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Itb/beam \
  -GHALF_EVEN="$half_even" --top-module tb_beam -Mdir "$out/obj" -o tb_beam \
  rtl/pkg/dbf_pkg.sv rtl/pkg/secded_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
  rtl/common/registered_ram.sv rtl/beam/beam_ecc.sv rtl/beam/beam_ram.sv rtl/beam/line_buffer.sv rtl/beam/weight_store.sv \
  rtl/beam/beam_weighting.sv \
  rtl/beam/beam_unit.sv tb/beam/tb_beam.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# own cases: rounding, saturation, spacing, window edges and line buffer upsets
python3 tb/beam/beam_cases.py make --seed "$seed" --out "$out/cases"
"$out/obj/tb_beam" +commands="$out/cases/commands.txt" +words="$out/cases/words.txt" > "$out/cases/sim.log"
python3 tb/beam/beam_cases.py check --words "$out/cases/words.txt" --expected "$out/cases/expected.json" \
  --log "$out/cases/sim.log"

# a full-size line of the model's vectors
python3 -m dbf_model.vectors beam --seed "$seed" --out "$out/vectors" > /dev/null
python3 tb/beam/beam_cases.py vectors --vectors "$out/vectors" --seed "$seed" --out "$out/model"
"$out/obj/tb_beam" +commands="$out/model/commands.txt" +words="$out/model/words.txt" > "$out/model/sim.log"
python3 tb/beam/beam_cases.py check --words "$out/model/words.txt" --expected "$out/model/expected.json"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_ecc \
  -Mdir "$out/obj_ecc" -o tb_ecc rtl/pkg/dbf_pkg.sv rtl/pkg/secded_pkg.sv rtl/beam/beam_ecc.sv \
  tb/beam/tb_ecc.sv > "$out/build_ecc.log" 2>&1 || { cat "$out/build_ecc.log"; exit 1; }
"$out/obj_ecc/tb_ecc" > "$out/sim_ecc.log"
grep -E "passed|FAIL" "$out/sim_ecc.log"

# weight store events and its scrubber against a read, then the upset events of the
# weight store and output FIFO through the output word side
beam_rtl="rtl/pkg/dbf_pkg.sv rtl/pkg/secded_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv
  rtl/common/registered_ram.sv rtl/beam/beam_ecc.sv rtl/beam/beam_ram.sv rtl/beam/line_buffer.sv rtl/beam/weight_store.sv"
word_side_rtl="rtl/beam/beam_weighting.sv rtl/beam/beam_unit.sv rtl/common/register_slice.sv rtl/common/crc32.sv
  rtl/common/enc8b10b.sv rtl/output/output_framer.sv rtl/output/output_word_side.sv"
for bench in tb_weight_store tb_upset_events; do
  files=$beam_rtl
  [ $bench = tb_weight_store ] && files="$files tb/sram/pll_clocks.sv"
  [ $bench = tb_upset_events ] && files="$files $word_side_rtl"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Itb/beam \
    --top-module $bench -Mdir "$out/obj_$bench" -o $bench $files tb/beam/$bench.sv > "$out/build_$bench.log" 2>&1 \
    || { cat "$out/build_$bench.log"; exit 1; }
  "$out/obj_$bench/$bench" > "$out/sim_$bench.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL|read|second|single|double|clean|weight|output|flagged|store)" "$out/sim_$bench.log"
  grep -q "^PASS $bench" "$out/sim_$bench.log" || { echo "FAIL $bench"; exit 1; }
done
