#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one unit at a target clock; with
# PRE_PACK set, that nextpnr script sets the unit's clocks instead (tb/beam/clocks.py)
set -euo pipefail
top=$1
mhz=$2
seeds=${3:-"1 2"}
out=build/ooc/$top
pre_pack=()
[ -z "${PRE_PACK:-}" ] || pre_pack=(--pre-pack "$PRE_PACK")
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -f flow/rtl.f --top $top --keep-hierarchy; synth_ecp5 -top $top -nowidelut -json $out/$top.json"
python3 tools/strip_carry_out.py "$out/$top.json" "$top"
python3 tools/utilization.py "$out/$top.json" | tee "$out/utilization.txt"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$mhz" --placer static --seed "$seed" "${pre_pack[@]}" \
    --report "$out/report$seed.json" --write "$out/routed$seed.json" \
    --log "$out/nextpnr$seed.log" --quiet --timing-allow-fail &
done
wait

# a missed clock or hold fails the run, after every seed has been reported
status=0
for seed in $seeds; do
  echo "== seed $seed"; python3 tools/pnr_report.py "$out/report$seed.json" "$out/nextpnr$seed.log" || status=1
  python3 tools/placement_png.py --depth 2 "$out/routed$seed.json" "$out/placement$seed.png" > /dev/null
done
exit $status
