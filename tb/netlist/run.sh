#!/usr/bin/env bash
# Smoke case of tb/top on the synthesized netlist, with yosys's ECP5 cell models
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/synth/dbf_top.json}
out=build/netlist
export PYTHONPATH=model

fail() {
  echo "FAIL netlist: $1"
  exit 1
}

for tool in yosys yosys-config verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist not found, run make synth first"
cells=$(yosys-config --datdir)/ecp5
for file in cells_sim.v cells_bb.v ../simcells.v; do
  [ -f "$cells/$file" ] || fail "$cells/$file not found"
done
rm -rf "$out"
mkdir -p "$out"

# netlist as Verilog, without the cell declarations that yosys keeps as black boxes
yosys -q -l "$out/yosys.log" -p "read_json $netlist; delete t:\$scopeinfo; write_verilog -noattr $out/dbf_top.v" \
  || fail "yosys could not write the netlist"

# tools/strip_carry_out.py leaves unread carry outputs on a constant x, which
# Verilator refuses on an output port, so they are left open here instead.
sed -i "s/\.COUT(1'hx)/.COUT()/" "$out/dbf_top.v"

# Cells that cells_sim.v only declares, such as the block RAM, the PLL, the edge
# clocks and the DDR and delay cells, take our models. They come before the
# library on the command line, because Verilator keeps the first declaration.
models=$(python3 tb/netlist/cell_models.py "$netlist" "$cells" sim/prim tb/netlist 2> "$out/cells.txt") \
  || { cat "$out/cells.txt"; fail "a cell has no model"; }
cat "$out/cells.txt"

# the smoke case, and a copy whose expected line has one sample byte changed
python3 tb/top/make_case.py tests/cases/top/smoke.json --out "$out/smoke" > "$out/make.log" 2>&1 \
  || { cat "$out/make.log"; fail "stimulus of the smoke case"; }
cat "$out/make.log"
cp -r "$out/smoke" "$out/planted"
sed -i "s|+case=$out/smoke|+case=$out/planted|" "$out/planted/args.txt"
python3 tb/top/make_case.py --plant "$out/planted/expected.txt" > /dev/null || fail "planting a changed byte"

# Each of the model's 200 or so files is compiled on its own against the
# precompiled header. Verilator would otherwise join them into one unit a job,
# which gcc takes hours over.
start=$(date +%s)
timeout 3600 verilator --binary --timing -j "${JOBS:-3}" --output-groups 0 --timescale 1ps/1ps -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Mdir "$out/obj" --top-module tb_top -o tb_top \
  "$out/dbf_top.v" $models sim/sram/zbt_sram.sv rtl/pkg/dbf_pkg.sv tb/top/tb_top.sv \
  -v "$cells/cells_sim.v" -v "$cells/../simcells.v" "+incdir+$cells" +incdir+tb/top +define+NO_INCLUDES > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; fail "Verilator build"; }
echo "build $(( $(date +%s) - start )) s"

# both runs side by side
start=$(date +%s)
for name in smoke planted; do
  ( status=0
    timeout 14400 "$out/obj/tb_top" $(cat "$out/$name/args.txt") > "$out/$name.log" 2>&1 || status=$?
    echo $status > "$out/$name.status" ) &
done
wait
echo "simulation $(( $(date +%s) - start )) s"

# Every check of the case must give its own PASS line, as in tb/top.
status=0
code=$(cat "$out/smoke.status")
grep -E "^(line|departure|MISS)" "$out/smoke.log"
[ "$code" -eq 0 ] || { tail -5 "$out/smoke.log"; echo "FAIL netlist: the smoke run exited with $code"; status=1; }
while read -r check; do
  if [ "$code" -eq 0 ] && grep -q "^CASE $check PASS" "$out/smoke.log"; then
    echo "PASS $check"
  else
    echo "FAIL $check"
    status=1
  fi
done < "$out/smoke/cases.txt"
echo "smoke: $(grep -h "^simulated" "$out/smoke.log"), $(grep -ho "speed [0-9.]* [a-z]*s/s" "$out/smoke.log")"

if grep -q "^MISS smoke_2048_w64: line 0 differs from the model (1 bytes)" "$out/planted.log"; then
  echo "PASS planted: the changed byte was caught"
else
  echo "FAIL planted: a changed expected byte was not caught"
  status=1
fi

[ $status -eq 0 ] && echo "PASS netlist" || echo "FAIL netlist"
exit $status
