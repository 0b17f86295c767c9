#!/usr/bin/env bash
# Four-state run of the top level in Icarus, outside CI
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/four_state
export PYTHONPATH=model

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

# stimulus of the smoke case
python3 tb/top/make_case.py tests/cases/top/smoke.json --out "$out/smoke" > "$out/make.log" 2>&1 \
  || { cat "$out/make.log"; fail "stimulus"; }
cat "$out/make.log"

# The window runs from the board reset to WINDOW_AFTER_US past the first start
# of header. The supervisor holds each side in reset until its clock has run
# 100 us, and the control reset at 4 us starts that count again, so the lanes
# train from about 105 us and are trained by about 113 us. The streams skip all
# but the last 23 us of their lead training, so the first header comes at about
# 125 us.
HEADER_US=125
# FOUR_STATE_AFTER_US lengthens the window; at 1,000 us it holds the first pass and
# the departure of the first beam line, which the run then requires.
WINDOW_AFTER_US=${FOUR_STATE_AFTER_US:-25}
[[ $WINDOW_AFTER_US =~ ^[0-9]+$ ]] || fail "FOUR_STATE_AFTER_US=$WINDOW_AFTER_US is not a whole number of us"
first=$(python3 -c 'import sys
for index, line in enumerate(open(sys.argv[1])):
    if int(line, 16) >> 10:
        print(index)
        break' "$out/smoke/lane0.hex")
[ -n "$first" ] || fail "no start of header in lane0.hex"
skip=$(( (first - (HEADER_US - 2) * 48) / 2 * 2 ))
[ "$skip" -ge 0 ] || fail "the lead training is too short for a header at $HEADER_US us"
window=$(( HEADER_US + WINDOW_AFTER_US ))
# Icarus ran this bench at 0.35 us of simulated time a second (1,125 us in 3,245 s
# at f4cd0ba on an idle machine); the limit gives each simulated us 6 s, so that a
# release run beside other steps ends, and at least 1,500 s
limit=$(( window * 6 > 1500 ? window * 6 : 1500 ))
echo "first start of header at symbol $first, $skip symbols skipped, window $window us"

# The design from flow/rtl.f without the synthesis black boxes, with our
# primitive and SRAM models
design=$(grep -v -e '^\s*#' -e '^\s*//' -e 'rtl/ecp5/' flow/rtl.f | tr '\n' ' ')
start=$(date +%s)
iverilog -g2012 -o "$out/tb.vvp" -s tb_four_state $design sim/prim/*.v sim/sram/zbt_sram.sv \
  tb/top/tb_four_state.sv > "$out/build.log" 2>&1 || { head -20 "$out/build.log"; fail "Icarus build"; }

# Icarus says that it ignores unique and that some always_comb blocks wake on
# a whole vector. Neither changes a value, and any other message fails the run.
unexpected=$(grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
                     -e "vvp.tgt sorry: Case unique/unique0 qualities are ignored" "$out/build.log")
[ -z "$unexpected" ] || { echo "$unexpected" | head -20; fail "unexpected Icarus build message"; }
echo "build $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
timeout "${FOUR_STATE_TIMEOUT:-$limit}" vvp -n "$out/tb.vvp" $(cat "$out/smoke/args.txt") +skip="$skip" +window_us="$window" \
  +domain_resets_us=2.5 > "$out/run.log" 2>&1 || status=$?
echo "simulation $(( $(date +%s) - start )) s"

# Every line of the log must be one the bench writes.
unparsed=$(grep -v -E "^(UNKNOWN |MISS |lanes trained|first |SPI frames|SRAM model|checked |planted unknown|simulated |processing reset|SRAM reset|control reset|output reset|FOURSTATE (PASS|FAIL)$|tb/top/tb_four_state.sv:[0-9]+: \\\$finish called)" \
           "$out/run.log")
grep -v -e "^tb/top/tb_four_state.sv:[0-9]*: \$finish" "$out/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
[ -z "$unparsed" ] || { echo "$unparsed" | head -20; fail "unexpected lines in the simulation log"; }
grep -q "^simulated $(( window ))\." "$out/run.log" || fail "the window did not end at $window us"
grep -q "^planted unknown caught$" "$out/run.log" || fail "the planted unknown was not caught"

# The window must hold what it is meant to cover.
grep -q "^lanes trained: [0-9]" "$out/run.log" || fail "the lanes did not train in the window"
grep -q "^first interval accepted: [0-9]" "$out/run.log" || fail "no interval was accepted in the window"
grep -q "^first staging: [0-9.]* us, done [0-9]" "$out/run.log" || fail "staging did not end in the window"
if [ "$WINDOW_AFTER_US" -ge 1000 ]; then
  grep -q "^first beam line: [0-9.]* us, ended [0-9]" "$out/run.log" || fail "the first beam line did not end in the window"
fi
grep -q "^SPI frames: [0-9]*, 0 reads differ$" "$out/run.log" || fail "an SPI read differs"
grep -q "^UNKNOWN " "$out/run.log" && fail "unknown values after reset"
grep -q "^FOURSTATE PASS$" "$out/run.log" || fail "the bench did not pass"
echo "PASS four_state"
