#!/bin/bash
# SRAM domain alone (corner turn, capture packers and links): yosys synth_ecp5, then nextpnr out of context with 4/3 clock targets
# usage: tb/sram/synth.sh [replica read latency, 2 or 3] [seed ...], or --elaborate alone
# Fails unless every clock meets its target on at least one seed.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
elaborate=0
[ "${1:-}" = "--elaborate" ] && { elaborate=1; shift; }
latency=${1:-2}
shift || true
seeds=${*:-1 2}
out=${BUILD:-$root/build/sram}/synth_$latency
mkdir -p "$out"

sources="$root/rtl/ecp5/ecp5_cells_bb.sv $root/rtl/pkg/dbf_pkg.sv $root/rtl/pkg/secded_pkg.sv $root/rtl/capture/capture_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/split_register.sv
  $root/rtl/common/handshake.sv $root/rtl/common/async_fifo.sv $root/rtl/sram/sram_phy.sv
  $root/rtl/sram/replica_store.sv $root/rtl/sram/offer_stage.sv $root/rtl/sram/step_counter.sv
  $root/rtl/sram/corner_write.sv
  $root/rtl/sram/corner_read.sv
  $root/rtl/sram/stager.sv $root/rtl/sram/sram_arbiter.sv $root/rtl/sram/corner_turn.sv
  $root/rtl/common/register_slice.sv $root/rtl/capture/capture_packer.sv $root/rtl/capture/capture_link.sv
  $root/tb/sram/capture_sides.sv $root/tb/sram/sram_domain.sv"

# the lint check elaborates the harness, which no CI run places
if [ $elaborate = 1 ]; then
  yosys -q -l "$out/elaborate.log" -p "read_slang $(echo $sources) --top sram_domain; hierarchy -check -top sram_domain"
  echo "sram_domain elaborates"
  exit 0
fi

# Out of context there are no I/O registers, so the pin registers that sram_phy asks
# for with syn_useioff stay in the fabric, or the packer stops.
yosys -l "$out/yosys.log" -q -p "read_slang $(echo $sources) --top sram_domain -G REPLICA_LATENCY=$latency;
  synth_ecp5 -top sram_domain; setattr -unset syn_useioff; write_json $out/sram_domain.json;
  tee -o $out/stat.txt stat"
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|MULT18" "$out/stat.txt"

# seeds side by side; a timing miss is not fatal here, so every seed writes its report
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/sram_domain.json" --pre-pack "$root/tb/sram/clocks.py" \
    --report "$out/report_$seed.json" --detailed-timing-report \
    --write "$out/routed_$seed.json" --sdf "$out/routed_$seed.sdf" \
    --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
done
wait

# every failing endpoint by source and destination unit
for seed in $seeds; do
  python3 "$root/tools/endpoint_report.py" "$out/routed_$seed.json" "$out/report_$seed.json" \
    "$out/routed_$seed.sdf" --out "$out/endpoints_$seed.txt" || echo "FAIL endpoint report of seed $seed"
done

python3 "$root/tb/sram/fmax.py" "$out" $seeds
