#!/usr/bin/env bash
# Top-level testbench against the model: "short" for CI, "long", "full" and "planted" outside CI
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-short}
cases=
out=build/top/$mode
export PYTHONPATH=model
declare -a names results

# The run passes when the failing cases are exactly the listed misses of this mode,
# those named by one of its case files or by a check of the run itself.
misses=tests/cases/top/known_misses.txt

finish() {
  local passed=0 failed=0 status=0 index name entry reason
  declare -A listed=()
  if [ ! -f "$misses" ]; then
    echo "FAIL top: $misses not found"
    status=1
  else
    while IFS= read -r entry; do
      case $entry in ''|'#'*) continue ;; esac
      name=${entry%%:*}
      reason=${entry#*:}
      if [ "$name" = "$entry" ] || [ -z "${reason// }" ]; then
        echo "FAIL top: known miss without a cause: $entry"
        status=1
        continue
      fi
      case " $cases " in *" ${name%% *} "*) listed[$name]=$reason ;; esac
      for index in "${!names[@]}"; do
        [ "${names[$index]}" = "$name" ] && listed[$name]=$reason
      done
    done < "$misses"
  fi

  for index in "${!names[@]}"; do
    name=${names[$index]}
    if [ "${results[$index]}" = PASS ]; then
      passed=$((passed + 1))
      if [ -n "${listed[$name]+set}" ]; then
        echo "PASS $name, listed as a known miss"
        status=1
      else
        echo "PASS $name"
      fi
    else
      failed=$((failed + 1))
      if [ -n "${listed[$name]+set}" ]; then
        echo "FAIL $name, known miss:${listed[$name]}"
      else
        echo "FAIL $name"
        status=1
      fi
    fi
  done
  for name in "${!listed[@]}"; do
    local seen=0
    for index in "${!names[@]}"; do [ "${names[$index]}" = "$name" ] && seen=1; done
    [ $seen -eq 1 ] || { echo "FAIL top: known miss $name did not run"; status=1; }
  done
  echo "$passed passed, $failed failed"
  exit $status
}

fail_all() {
  echo "FAIL top: $1"
  names+=("$2")
  results+=(FAIL)
  finish
}

case $mode in
  short) cases="short_upsets short_side_loss resets_sram resets_processing resets_control capture_resets_sides capture_resets_sram weights_short clock_loss_left_short scrub smoke missed_header header_window_above_n header_log2n header_log2n_16 header_log2n_27 header_window_max header_absent_replica carry_side_cut carry_empty_window carry_held_reader scrub_registers reference_stops" ;;
  long) cases="short resets capture_resets weights clock_loss clock_loss_left" ;;
  resets) cases="resets capture_resets" ;;
  weights) cases="weights" ;;
  header) cases="header_window_above_n header_log2n header_log2n_16 header_log2n_27 header_window_max header_absent_replica" ;;
  clock_loss) cases="clock_loss clock_loss_left" ;;
  full) cases="full modes prefetch" ;;
  prefetch) cases="prefetch" ;;
  modes) cases="modes" ;;
  carry) cases="carry_side_cut carry_empty_window carry_held_reader" ;;
  pointers) cases="pointers pointers_lanes pointers_links" ;;
  pointers_planted) cases="pointers_planted" ;;
  smoke|planted) cases="smoke" ;;
  registers) cases="scrub_registers" ;;
  reference_stops) cases="reference_stops" ;;
  upsets) cases="short weights" ;;
  *) fail_all "unknown mode $mode (short, long, resets, weights, header, clock_loss, full, prefetch, modes, carry, pointers, pointers_planted, smoke, planted, registers, reference_stops or upsets)" run ;;
esac

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail_all "$tool not found" run
done
rm -rf "$out"
mkdir -p "$out"

# stimulus and expected lines
for name in $cases; do
  generator=tb/top/make_case.py
  # a case's own generator, or that of its stem (clock_loss_left_short uses clock_loss.py)
  stem=$name
  while [ ! -f "tb/top/$stem.py" ] && [ "$stem" != "${stem%_*}" ]; do stem=${stem%_*}; done
  [ -f "tb/top/$stem.py" ] && generator=tb/top/$stem.py
  python3 "$generator" "tests/cases/top/$name.json" --out "$out/$name" > "$out/$name.make.log" 2>&1 \
    || { cat "$out/$name.make.log"; fail_all "stimulus of $name" "$name"; }
  cat "$out/$name.make.log"
  [ -f "tests/cases/top/$name.twiddle" ] && cp "tests/cases/top/$name.twiddle" "$out/$name/twiddle.txt"
done

# Build the design from flow/rtl.f without the synthesis black boxes, or from
# DBF_TOP_FILES when set. Primitives without a model in sim/prim take ours.
if [ -n "${DBF_TOP_FILES:-}" ]; then
  design=$DBF_TOP_FILES
elif [ -f flow/rtl.f ]; then
  design=$(grep -v -e '^\s*#' -e '^\s*//' -e 'rtl/ecp5/' flow/rtl.f | tr '\n' ' ')
else
  fail_all "flow/rtl.f not found" build
fi
prims=$(ls sim/prim/*.v) || fail_all "sim/prim models not found" build

# Domain resets that the testbench forces in dbf_top: the synchronizer flops of
# one domain, or for the control domain the reset input of its four synchronizers.
# TB_PROBES times the weight store's writes and reads inside the RTL.
resets="+define+TB_RESET_PROCESSING=dut.clocks.proc_sync.chain +define+TB_RESET_SRAM=dut.clocks.sram_sync.chain"
resets="$resets +define+TB_RESET_CONTROL=dut.clocks.control_down +define+TB_RESET_OUTPUT=dut.clocks.out_sync.chain"
resets="$resets +define+TB_RESET_CAPTURE_LEFT=dut.capture[0].side_reset_sync.chain"
resets="$resets +define+TB_RESET_CAPTURE_RIGHT=dut.capture[1].side_reset_sync.chain"
resets="$resets +define+TB_PROBES +define+TB_UPSETS +incdir+tb/top"
[ -n "${DBF_TOP_FILES:-}" ] && resets=

start=$(date +%s)
timeout 1800 verilator --binary --timing -j "${JOBS:-2}" --timescale 1ps/1ps -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/obj" --top-module tb_top -o tb_top -Itb/top $resets \
  $design $prims sim/sram/zbt_sram.sv tb/top/tb_top.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; fail_all "Verilator build" build; }
echo "build $(( $(date +%s) - start )) s"

# The upset campaign takes the build and the cases from here. UPSETS="49 129" runs
# only those upsets, each alone, and leaves the campaign's tables as they are.
[ "$mode" = upsets ] && exec python3 tools/upset_campaign.py run --top "$out" --jobs "${JOBS:-3}" ${UPSETS:+--ids $UPSETS}

# A case passes only on its own PASS line. A case that never reports, a crash
# or a time-out fails every case of its run.
collect() {
  local directory=$1 log=$2 status=$3 check
  while read -r check; do
    names+=("$(basename "$directory") $check")
    if [ "$status" -eq 0 ] && grep -q "^CASE $check PASS" "$log"; then results+=(PASS); else results+=(FAIL); fi
  done < "$directory/cases.txt"
}

simulate() {
  local directory=$1 log=$2 limit=$3
  timeout "$limit" "$out/obj/tb_top" $(cat "$directory/args.txt") > "$log" 2>&1
}

# A missing expected file must stop the run at once.
first=${cases%% *}
cp -r "$out/$first" "$out/missing"
sed -i "s|+case=$out/$first|+case=$out/missing|" "$out/missing/args.txt"
rm "$out/missing/expected.txt"
names+=(planted_missing_expected)
missing_status=0
simulate "$out/missing" "$out/missing.log" 60 || missing_status=$?
if [ $missing_status -ne 0 ] && grep -q "cannot open .*expected.txt" "$out/missing.log"; then
  results+=(PASS)
else
  results+=(FAIL)
  echo "FAIL top: a missing expected file did not stop the run"
fi

# In planted mode one sample byte of the expected line is changed, and the run
# must report a difference of exactly that byte.
if [ "$mode" = planted ]; then
  python3 tb/top/make_case.py --plant "$out/smoke/expected.txt" > "$out/planted.txt" \
    || fail_all "planting" planted_corrupt_line
fi

# The cases of a mode run side by side, at most JOBS at a time when JOBS is set.
# TOP_LIMIT sets the limit of the modes whose own limit is 1,800 s, on a loaded machine.
limit=${TOP_LIMIT:-1800}
case $mode in
  long|clock_loss|pointers|pointers_planted) limit=3600 ;;
  full|modes|prefetch) limit=14400 ;;
esac
start=$(date +%s)
for name in $cases; do
  while [ -n "${JOBS:-}" ] && [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  ( status=0; simulate "$out/$name" "$out/$name.log" $limit || status=$?; echo $status > "$out/$name.status" ) &
done
wait
wall=$(( $(date +%s) - start ))

for name in $cases; do
  code=$(cat "$out/$name.status")
  grep -E "^(line|departure|SRAM|weights|prefetch|MISS|upset|side|library|reference|[a-z]+ reset)" "$out/$name.log"
  [ "$code" -eq 0 ] || { echo "FAIL top: simulation of $name exited with $code"; tail -5 "$out/$name.log"; }
  collect "$out/$name" "$out/$name.log" "$code"
  echo "$name: $(grep -h "^simulated" "$out/$name.log"), $(grep -ho "speed [0-9.]* [mu]s/s" "$out/$name.log")"
done
echo "simulation wall time $wall s"

# The planted byte fails the smoke line on purpose. Its check is replaced by one
# that wants exactly that byte reported, with the model's own value received.
if [ "$mode" = planted ]; then
  for index in "${!names[@]}"; do
    [ "${names[$index]}" = "smoke smoke_2048_w64" ] && unset "names[$index]" "results[$index]"
  done
  names+=(planted_corrupt_line)
  if grep -q "^MISS smoke_2048_w64: line 0 differs from the model (1 bytes)" "$out/smoke.log" \
     && grep -qxF -f "$out/planted.txt" "$out/smoke.log"; then
    results+=(PASS)
  else
    results+=(FAIL)
    echo "FAIL top: a corrupted expected line was not caught"
  fi
fi

# The planted pointer case flips a lane field bit of a link word but expects no
# flag, so its line and FLAGGED_LINES must both be reported. These misses replace
# the two checks.
if [ "$mode" = pointers_planted ]; then
  for index in "${!names[@]}"; do
    case ${names[$index]} in
      "pointers_planted link_queue_lane"|"pointers_planted spi_counters") unset "names[$index]" "results[$index]" ;;
    esac
  done
  names+=(planted_missing_flag)
  if grep -q "^MISS link_queue_lane: line 0 differs from the model" "$out/pointers_planted.log" \
     && grep -q "^MISS spi_counters: register 0015 read 00000001, expected 00000000" "$out/pointers_planted.log"; then
    results+=(PASS)
  else
    results+=(FAIL)
    echo "FAIL top: a link word flip without its expected flag was not caught"
  fi
fi

finish
