#!/usr/bin/env bash
# Place and route control_unit out of context with the copy regions on every seed given
# (default 1) and once without them, then check every placement. Outside CI, about ten
# minutes a run, two runs at a time.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/tmr/place}
rm -rf $out
mkdir -p $out/free
seeds=${*:-1}

rtl="rtl/pkg/dbf_pkg.sv rtl/control/control_pkg.sv rtl/common/sync_bit.sv rtl/common/handshake.sv
     rtl/control/spi_port.sv rtl/control/register_bank.sv rtl/control/start_accept.sv
     rtl/control/clock_supervisor.sv rtl/control/schedule.sv rtl/control/event_crossing.sv
     rtl/control/control_copy.sv rtl/control/voter.sv rtl/control/control_tmr.sv rtl/control/control_unit.sv"

yosys -q -l $out/yosys.log -p "read_slang $(echo $rtl) --top control_unit --keep-hierarchy;
  synth_ecp5 -top control_unit -nowidelut -json $out/control_unit.json"
python3 tools/check_tmr_netlist.py $out/control_unit.json

# nextpnr exits non-zero when a clock misses its target, but still writes the routed
# design, so its status is left to the timing summary and the placement check below.
# The static placer's strict legaliser did not finish in an hour with the copy
# regions, while the heap placer stops with an error, so both variants use the heap
# placer.
place() {
  local variant=$1 seed=$2; shift 2
  mkdir -p $out/$variant
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json $out/control_unit.json --pre-pack tb/tmr/clocks.py "$@" \
    --placer heap --router router2 --seed $seed \
    --report $out/$variant/report.json --detailed-timing-report --write $out/$variant/routed.json \
    --log $out/$variant/nextpnr.log --quiet || true
}

running=()
for seed in $seeds; do
  place regions-seed$seed $seed --pre-place tools/tmr_regions.py --pre-route tools/tmr_regions.py &
  running+=($!)
  if [ ${#running[@]} -eq 2 ]; then wait ${running[@]}; running=(); fi
done
place free $(echo $seeds | cut -d' ' -f1) &
running+=($!)
wait ${running[@]}

status=0
for seed in $seeds; do
  echo "seed $seed with regions"
  python3 tools/pnr_report.py $out/regions-seed$seed/report.json $out/regions-seed$seed/nextpnr.log \
    > $out/regions-seed$seed/summary.txt || status=1
  head -8 $out/regions-seed$seed/summary.txt
  python3 tools/check_tmr_placement.py $out/regions-seed$seed/routed.json || status=1
done

# The run without regions must exist and fail for cells outside their regions. A
# missing or unreadable design is a failure of this script, never the expected FAIL.
if [ ! -s $out/free/routed.json ]; then
  echo "no routed design without the regions"
  status=1
elif python3 tools/check_tmr_placement.py $out/free/routed.json > $out/free/check.txt; then
  echo "placement check passed a placement made without the regions"
  status=1
elif grep -q "outside" $out/free/check.txt && ! grep -q "cannot check" $out/free/check.txt; then
  echo "placement without the regions: $(tail -1 $out/free/check.txt), as expected"
else
  echo "placement without the regions failed for another reason: $(tail -1 $out/free/check.txt)"
  status=1
fi
exit $status
