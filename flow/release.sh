#!/usr/bin/env bash
# Every figure of the README's status table, from a clean checkout, one log a step
#
# After the synthesis the steps run in streams side by side: the CI checks, then the
# simulation runs in two streams; the units out of context; the whole design. Each
# stream runs in order and each step to its end. A failing step does not stop the
# rest, so that one run gives every figure. The summary in build/release/summary.txt
# lists each step with its result, and the script fails when any step failed. Steps
# that share a build folder are in one stream: the coverage run repeats the unit
# testbenches and the short top-level cases of the CI checks. Expect about three hours
# on 15 cores.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
python=${PYTHON:-python3}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"
: > "$out/summary.txt"

step() {
  local name=$1; shift
  local start=$SECONDS status=0
  echo "== $name: $*"
  bash -c "$*" > "$out/$name.log" 2>&1 || status=$?
  local verdict=PASS
  [ $status -eq 0 ] || verdict="FAIL (exit $status)"
  printf '%-22s %-16s %6d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$*" | tee -a "$out/summary.txt"
}

simulation() {
  step test "make test PYTHON=$python"
  top_level &
  proofs &
  wait
}

top_level() {
  step model "make model"
  step model-faults "make model-faults"
  step quantization "make quantization PYTHON=$python"
  # the full-length cases that the CI checks run shortened
  step top-long "bash tb/top/run.sh long"
  step top-full "bash tb/top/run.sh full"
  step top-pointers "bash tb/top/run.sh pointers"
  step top-modes "bash tb/top/run.sh modes"
  step four-state "FOUR_STATE_AFTER_US=1000 make four-state"
  step netlist-sim "make netlist-sim PYTHON=$python"
}

proofs() {
  step coverage "make coverage"
  step upsets "JOBS=5 bash tb/top/run.sh upsets"
}

# units out of context, two seeds each
units() {
  step ooc-lanes "bash flow/ooc.sh compression_lane 133 '1 2'"
  # the beam unit's SRAM clock at 200 MHz, its other clocks at 133.3
  step ooc-beam "PRE_PACK=tb/beam/clocks.py bash flow/ooc.sh beam_unit 133 '1 2'"
  step ooc-sram "bash tb/sram/synth.sh 2 1 2"
  # the capture side in its pin harness with the forwarded clock at 4/3, 320 MHz
  sed 's/"forwarded_clock" 240 MHZ/"forwarded_clock" 320 MHZ/' tb/capture/side_capture_fit.lpf > "$out/capture_fit.lpf"
  step ooc-capture "LPF=$out/capture_fit.lpf bash tb/capture/synth.sh 1 2"
  step ooc-output "bash flow/ooc.sh output_framer 133 '1 2'"
  step ooc-output-side "bash tb/output/synth.sh"
  step ooc-control "bash tb/tmr/place.sh 1 2"
}

# Whole design: every clock on every seed, then the checks of each routed seed. The
# release runs nextpnr without --timing-allow-fail, so a missed clock fails the step.
# nextpnr still writes its routed design and reports, so every check below has its
# design. The synthesis runs before every stream, so that the CI checks find the
# netlist made and do not write it again.
whole_design() {
  step pnr "make pnr ALLOW_FAIL= SEEDS='$seeds' PYTHON=$python"
  for seed in $seeds; do
    routed=build/pnr/seed$seed
    step "crossings-$seed" "make crossings ROUTED=$routed BUILD=build/release/crossings-$seed PYTHON=$python"
    step "budget-$seed" "make interface-budget ROUTED=$routed PYTHON=$python"
    step "copies-$seed" "make copies ROUTED=$routed PYTHON=$python"
  done
  step bitstream "make bitstream && ls -l build/pnr/dbf_top.bit"
  step multiboot "make multiboot"
}

step synth "make synth PYTHON=$python"
simulation &
units &
whole_design &
wait

failed=$(grep -c FAIL "$out/summary.txt")
echo "$failed of $(wc -l < "$out/summary.txt") steps failed, see $out/summary.txt"
[ "$failed" -eq 0 ]
