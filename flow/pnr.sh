#!/usr/bin/env bash
# Place and route the whole design, one nextpnr process per seed, side by side
set -euo pipefail
netlist=$1
seeds=${2:-"1 2 3 4"}
out=${PNR_OUT:-build/pnr}
device="--85k --package CABGA554 --speed 8"
mkdir -p "$out"

# Placement and routing run as two nextpnr processes, so that a placement survives
# a routing run that does not finish and the router gets settings of its own.
# Settings of a loaded netlist override the command line, so they go into its JSON.
# tools/floorplan.py fixes the block RAMs and multipliers by the plan of
# doc/floorplan.rst, labels every logic cell with its region, fixes a few LUT and
# flip-flop pairs in each held rectangle and constrains the cells of the held regions (the
# control copies and their voters) and every other cell to the rest of the fabric.
# The placed and routed designs are checked against every region, and fail only for
# the held ones. A netlist loaded with --no-pack has lost the clock targets that the
# packer derived, so before routing the same script gives every clock its target from
# the placement log, and the router works against the real targets.
export FLOORPLAN_REGIONS=${FLOORPLAN_REGIONS:-constrain} FLOORPLAN_HOLD=${FLOORPLAN_HOLD-tmr_}
route_settings=${ROUTE_SETTINGS:-"router=router2 threads=3 router2/bbMargin/x=8 router2/bbMargin/y=8 router2/currCongWeightMult=1.0 router2/histCongWeight=2.0"}

place_and_route() {
  local seed=$1 dir=$out/seed$1
  mkdir -p "$dir"

  nextpnr-ecp5 $device --json "$netlist" --lpf constraints/dbf.lpf \
    --placer "${PLACER:-static}" --threads "${PLACE_THREADS:-2}" --seed "$seed" ${PLACE_EXTRA:-} --no-route \
    --pre-place tools/floorplan.py \
    --write "$dir/placed.json" --report "$dir/placed.json.report" \
    --log "$dir/place.log" --quiet
  python3 tools/placement_png.py "$dir/placed.json" "$dir/placement.png" > "$dir/placement.txt"
  python3 tools/check_regions.py --hold "$FLOORPLAN_HOLD" "$dir/placed.json" > "$dir/regions-placed.txt" || true

  python3 tools/route_settings.py "$dir/placed.json" "$dir/route_input.json" $route_settings
  # Without --timing-allow-fail nextpnr exits 1 on a missed clock after writing every
  # output, so the checks below still run and the seed fails at the end.
  local routed=0
  PLACE_LOG="$dir/place.log" nextpnr-ecp5 $device --json "$dir/route_input.json" --lpf constraints/dbf.lpf \
    --no-pack --no-place ${ROUTE_EXTRA:-} --pre-route tools/floorplan.py \
    --textcfg "$dir/dbf_top.config" \
    --report "$dir/report.json" --detailed-timing-report \
    --write "$dir/routed.json" \
    --sdf "$dir/routed.sdf" \
    --log "$dir/nextpnr.log" --quiet || routed=$?
  [ -f "$dir/routed.json" ] || return 1
  python3 tools/endpoint_report.py "$dir/routed.json" "$dir/report.json" "$dir/routed.sdf" --out "$dir/endpoints.txt"
  python3 tools/check_regions.py --hold "$FLOORPLAN_HOLD" "$dir/routed.json" > "$dir/regions.txt"
  return $routed
}

for seed in $seeds; do
  place_and_route "$seed" &
done
status=0
for job in $(jobs -p); do wait "$job" || status=1; done

for seed in $seeds; do
  echo "== seed $seed"
  python3 tools/pnr_report.py "$out/seed$seed/report.json" "$out/seed$seed/nextpnr.log" \
    "$out/seed$seed/place.log" > "$out/seed$seed/summary.txt" || status=1
  cat "$out/seed$seed/summary.txt"
  tail -1 "$out/seed$seed/regions.txt"
done
exit $status
