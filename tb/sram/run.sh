#!/bin/bash
# Corner turn unit checks: lint and testbenches; --mutants also runs every planted fault
set -u
mutants_wanted=0
[ "${1:-}" = "--mutants" ] && mutants_wanted=1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sram/ci}
mkdir -p "$build"
jobs=${JOBS:-2}
status=0

common=(
  "$root/rtl/pkg/dbf_pkg.sv" "$root/rtl/pkg/secded_pkg.sv" "$root/rtl/capture/capture_pkg.sv"
  "$root/rtl/common/sync_bit.sv" "$root/rtl/common/handshake.sv" "$root/rtl/common/async_fifo.sv"
  "$root/rtl/common/split_register.sv"
)
capture=(
  "$root/rtl/common/register_slice.sv" "$root/rtl/capture/capture_packer.sv" "$root/rtl/capture/capture_link.sv"
  "$root/tb/sram/capture_sides.sv"
)
units=(
  "$root/rtl/sram/sram_phy.sv" "$root/rtl/sram/replica_store.sv" "$root/rtl/sram/offer_stage.sv" "$root/rtl/sram/step_counter.sv"
  "$root/rtl/sram/corner_write.sv"
  "$root/rtl/sram/corner_read.sv" "$root/rtl/sram/stager.sv" "$root/rtl/sram/sram_arbiter.sv"
  "$root/rtl/sram/corner_turn.sv"
)

# lint
for file in "${common[@]}" "${units[@]}"; do
  if [ ! -f "$file" ]; then echo "FAIL missing $file"; status=1; fi
done
if ! verilator --lint-only -Wall "$root/tb/sram/lint.vlt" "${common[@]}" "${units[@]}" \
     --top-module corner_turn > "$build/lint.log" 2>&1; then
  echo "FAIL lint, see $build/lint.log"; grep '%' "$build/lint.log" | head -20; status=1
else
  echo "PASS lint"
fi

# the same sources must elaborate in yosys read_slang
if ! yosys -q -p "read_slang $root/rtl/ecp5/ecp5_cells_bb.sv ${common[*]} ${units[*]} --top corner_turn" \
     > "$build/slang.log" 2>&1; then
  echo "FAIL read_slang, see $build/slang.log"; grep -i error "$build/slang.log" | head -5; status=1
else
  echo "PASS read_slang"
fi

# build and run one testbench; a missing PASS line is a failure (1), a build error is 2
# usage: run_bench name top sources...
run_bench() {
  local name=$1 top=$2; shift 2
  local dir="$build/$name"
  rm -rf "$dir"; mkdir -p "$dir"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I"$root/tb/sram" \
       --top-module "$top" -Mdir "$dir/obj" -j "$jobs" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build, see $dir/build.log"; return 2
  fi
  timeout 300 "$dir/obj/V$top" > "$dir/run.log" 2>&1
  local rc=$?
  grep -E '^(ERROR|PASS|FAIL)' "$dir/run.log" | head -5
  if [ $rc -ne 0 ] || ! grep -q "^PASS $top" "$dir/run.log" || grep -q '^ERROR' "$dir/run.log"; then
    echo "FAIL $name (rc $rc)"; return 1
  fi
  echo "PASS $name"
}

# Build and run a testbench whose checks each print "CASE check PASS" or "CASE check
# FAIL". It passes when the failing checks are exactly the listed misses of
# tests/cases/sram/known_misses.txt for this testbench, "bench check: cause" a line.
# usage: run_listed name top "run arguments" sources...
misses="$root/tests/cases/sram/known_misses.txt"
run_listed() {
  local name=$1 top=$2 arguments=$3; shift 3
  local dir="$build/$name" result=0 check verdict entry listed
  declare -A known=()
  rm -rf "$dir"; mkdir -p "$dir"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$dir/obj" -j "$jobs" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build, see $dir/build.log"; return 1
  fi
  timeout 300 "$dir/obj/V$top" $arguments > "$dir/run.log" 2>&1
  local rc=$?
  if [ ! -f "$misses" ]; then echo "FAIL $name: $misses not found"; return 1; fi
  while IFS= read -r entry; do
    case $entry in ''|'#'*) continue ;; esac
    listed=${entry%%:*}
    if [ "$listed" = "$entry" ] || [ -z "${entry#*:}" ]; then
      echo "FAIL $name: known miss without a cause: $entry"; result=1; continue
    fi
    [ "${listed%% *}" = "$name" ] && known[${listed#* }]=${entry#*:}
  done < "$misses"
  grep -E '^(MISS|ERROR)' "$dir/run.log" | awk '{ seen[$2]++ } seen[$2] <= 2'
  if [ $rc -ne 0 ] || ! grep -q '^CASE ' "$dir/run.log"; then
    echo "FAIL $name (rc $rc), see $dir/run.log"; return 1
  fi
  while read -r _ check verdict _; do
    if [ "$verdict" = PASS ] && [ -n "${known[$check]+set}" ]; then
      echo "FAIL $name $check passed, listed as a known miss"; result=1
    elif [ "$verdict" = PASS ]; then
      echo "PASS $name $check"
    elif [ -n "${known[$check]+set}" ]; then
      echo "FAIL $name $check, known miss:${known[$check]}"
    else
      echo "FAIL $name $check"; result=1
    fi
    unset "known[$check]"
  done < <(grep '^CASE ' "$dir/run.log")
  for check in "${!known[@]}"; do echo "FAIL $name: known miss $check did not run"; result=1; done
  return $result
}

model="$root/sim/sram/zbt_sram.sv"
bench_fifo=("${common[@]}" "$root/tb/sram/tb_async_fifo.sv")
bench_phy=("$root/rtl/sram/sram_phy.sv" "$model" "$root/tb/sram/tb_sram_phy.sv")
bench_store=("${common[@]}" "$root/rtl/sram/replica_store.sv" "$root/tb/sram/pll_clocks.sv"
             "$root/tb/sram/tb_replica_store.sv")
bench_path=("${common[@]}" "${capture[@]}" "$root/rtl/sram/offer_stage.sv" "$root/rtl/sram/corner_write.sv" "$root/rtl/sram/corner_read.sv"
            "$root/tb/sram/tb_corner_path.sv")
bench_arb=("$root/rtl/pkg/dbf_pkg.sv" "$root/rtl/pkg/secded_pkg.sv" "$root/rtl/sram/offer_stage.sv"
           "$root/rtl/sram/sram_arbiter.sv"
           "$root/rtl/sram/sram_phy.sv" "$model" "$root/tb/sram/tb_sram_arbiter.sv")
bench_top=("${common[@]}" "${capture[@]}" "${units[@]}" "$model" "$root/tb/sram/tb_corner_turn.sv")
bench_issued=("${common[@]}" "${capture[@]}" "${units[@]}" "$root/rtl/top/reset_sync.sv" "$root/rtl/top/clock_reset.sv"
              "$root/sim/prim/EHXPLLL.v" "$root/sim/prim/ODDRX1F.v" "$model" "$root/tb/sram/tb_issued_writes.sv")
bench_reset=("${common[@]}" "${units[@]}" "$root/rtl/top/reset_sync.sv" "$root/rtl/top/clock_reset.sv"
             "$root/sim/prim/EHXPLLL.v" "$model" "$root/tb/sram/tb_sram_reset.sv")

run_bench fifo tb_async_fifo "${bench_fifo[@]}" || status=1
run_bench fifo_registered tb_async_fifo "${bench_fifo[@]}" -GOUTPUT_REGISTER=1 || status=1
run_bench phy tb_sram_phy "${bench_phy[@]}" || status=1
run_bench store tb_replica_store "${bench_store[@]}" || status=1
run_bench store3 tb_replica_store "${bench_store[@]}" -GLATENCY=3 || status=1
run_bench store_blocks tb_replica_store "$root/sim/prim/DP16KD.v" "${bench_store[@]}" +define+SYNTHESIS || status=1
run_bench path tb_corner_path "${bench_path[@]}" || status=1
run_bench arb tb_sram_arbiter "${bench_arb[@]}" || status=1
run_bench top tb_corner_turn "${bench_top[@]}" || status=1
run_bench reset tb_sram_reset "${bench_reset[@]}" || status=1

# resets against SRAM writes already issued, with the trials from the model
mkdir -p "$build/issued_writes_trials"
if ! PYTHONPATH="$root/model" python3 "$root/tb/sram/issued_writes.py" "$root/tests/cases/sram/issued_writes.json" \
     --out "$build/issued_writes_trials" > "$build/issued_writes_trials/make.log" 2>&1; then
  echo "FAIL issued_writes: trials, see $build/issued_writes_trials/make.log"; status=1
else
  run_listed issued_writes tb_issued_writes "+trials=$build/issued_writes_trials/trials.txt" \
    "${bench_issued[@]}" || status=1
fi

# planted faults: every one must make its testbench fail
# each line: name, testbench, file, sed expression
mutants="$root/tb/sram/mutants.txt"
if [ $mutants_wanted = 1 ]; then
  if [ ! -f "$mutants" ]; then echo "FAIL missing $mutants"; status=1; fi
  while IFS='|' read -r name bench file expression; do
    case "$name" in ''|\#*) continue ;; esac
    copy="$build/mutated_$name"
    rm -rf "$copy"; mkdir -p "$copy"
    sed -E "$expression" "$root/$file" > "$copy/$(basename "$file")"
    if cmp -s "$root/$file" "$copy/$(basename "$file")"; then
      echo "FAIL mutant $name: no change made"; status=1; continue
    fi
    eval "sources=(\"\${bench_$bench[@]}\")"
    swapped=()
    for source in "${sources[@]}"; do
      if [ "$source" = "$root/$file" ]; then swapped+=("$copy/$(basename "$file")"); else swapped+=("$source"); fi
    done
    top=$(grep -h '^module tb_' "${swapped[@]}" | head -1 | sed -E 's/module (tb_[a-z_]+).*/\1/')
    run_bench "mutant_$name" "$top" "${swapped[@]}" > "$copy/result.txt" 2>&1
    case $? in
      0) echo "FAIL mutant $name survived ($bench)"; status=1 ;;
      1) echo "PASS mutant $name caught ($bench): $(grep -m1 -E '^(ERROR|FAIL)' "$copy/result.txt")" ;;
      *) echo "FAIL mutant $name did not build ($bench)"; status=1 ;;
    esac
  done < "$mutants"
fi

if [ $status -eq 0 ]; then echo "PASS tb/sram"; else echo "FAIL tb/sram"; fi
exit $status
