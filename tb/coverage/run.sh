#!/usr/bin/env bash
# Line coverage of rtl/ by the unit testbenches and tb/top short, merged
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=build/coverage
runs="capture sram lane beam output control tmr top"

fail() {
  echo "FAIL coverage: $1"
  exit 1
}

for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# With --report the data of the last runs are merged again and nothing is rebuilt.
if [ "${1:-}" != --report ]; then
  rm -rf "$out"
  mkdir -p "$out/bin" "$out/data" "$out/logs"

  # The testbench scripts call verilator by name, so a wrapper that adds the
  # counters goes first on PATH. The testbenches and models carry none.
  export COVERAGE_VERILATOR
  COVERAGE_VERILATOR=$(command -v verilator)
  export COVERAGE_CONFIG=$root/$out/counted.vlt
  {
    echo '`verilator_config'
    for folder in tb sim; do
      echo "coverage_off -file \"$root/$folder/*\""
      echo "coverage_off -file \"$folder/*\""
    done
  } > "$COVERAGE_CONFIG"
  ln -s "$root/tb/coverage/verilator" "$out/bin/verilator"
  export PATH=$root/$out/bin:$PATH

  failed=
  for run in $runs; do
    export COVERAGE_DATA=$root/$out/data/$run
    mkdir -p "$COVERAGE_DATA"
    case $run in
      top) command="bash tb/top/run.sh short" ;;
      *) command="bash tb/$run/run.sh" ;;
    esac
    start=$(date +%s)
    status=0
    $command > "$out/logs/$run.log" 2>&1 || status=$?
    echo "run $run: exit $status in $(( $(date +%s) - start )) s, $(ls "$COVERAGE_DATA" | wc -l) data files"
    if [ $status -ne 0 ]; then
      tail -5 "$out/logs/$run.log"
      failed="$failed $run"
    fi
  done
fi

status=0
python3 tb/coverage/report.py --data "$out/data" --runs $runs --exclusions tests/cases/coverage/exclusions.txt \
  --out "$out/report" || status=1
[ -z "${failed:-}" ] || fail "runs that did not pass:$failed"
exit $status
