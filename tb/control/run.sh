#!/usr/bin/env bash
# Pin checker tests, control unit lint and testbench, each scenario also with +bad
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/control/sim}
mkdir -p $out

rtl="rtl/pkg/dbf_pkg.sv rtl/control/control_pkg.sv rtl/common/sync_bit.sv rtl/common/handshake.sv
     rtl/control/spi_port.sv rtl/control/register_bank.sv rtl/control/start_accept.sv
     rtl/control/clock_supervisor.sv rtl/control/schedule.sv rtl/control/event_crossing.sv
     rtl/control/control_copy.sv rtl/control/voter.sv rtl/control/control_tmr.sv rtl/control/control_unit.sv"

python3 -m pytest -q tb/control/test_check_pins.py

verilator --lint-only -Wall --top-module control_unit tb/control/lint.vlt $rtl
yosys -q -p "read_slang $(echo $rtl) --top control_unit; hierarchy -check -top control_unit"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_control_unit \
  -Mdir $out/obj rtl/pkg/secded_pkg.sv $rtl tb/control/tb_control_unit.sv > $out/build.log 2>&1

status=0
run() {
  local expect=$1; shift
  local log=$out/$(echo "$*" | tr -c 'a-z0-9=\n' '_').log
  timeout 600 $out/obj/Vtb_control_unit "$@" > "$log" 2>&1 || true
  local verdict
  verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -1 || true)
  echo "${verdict:-FAIL no verdict} [$*]"
  case "$expect:$verdict" in
    pass:PASS*|fail:FAIL*) ;;
    *) echo "   expected $expect, see $log"; status=1 ;;
  esac
}

run pass +scenario=drift +ppm=20
run pass +scenario=drift +ppm=-20
run pass +scenario=false_soh
run pass +scenario=wrap
run pass +scenario=side_loss
run pass +scenario=header_faults
run pass +scenario=spi
run pass +scenario=library
run pass +scenario=library_status
run pass +scenario=library_writes
run pass +scenario=reset_half
run pass +scenario=resets
run fail +scenario=drift +ppm=20 +bad
run fail +scenario=false_soh +bad
run fail +scenario=wrap +bad
run fail +scenario=side_loss +bad
run fail +scenario=header_faults +bad
run fail +scenario=spi +bad
run fail +scenario=library +bad
run fail +scenario=library_status +bad
run fail +scenario=library_writes +bad
run fail +scenario=reset_half +bad

exit $status
