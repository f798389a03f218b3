#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=check_scan_shift
work=build/checks/scan_shift
limit=1800
top=acq_channel
chains=""
netlists=()

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="--netlist FILE... --chains N [--top acq_channel|acq_chip] [--work DIR] [--timeout SECONDS]"

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2"); shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given; usage: $usage"
[[ "$chains" =~ ^[1-9][0-9]*$ ]] || fail "no chain count given; usage: $usage"
case "$top" in
  acq_channel) [ "$chains" -eq 1 ] || fail "acq_channel has one chain" ;;
  acq_chip) [ "$chains" -le 6 ] || fail "acq_chip has six scan ports" ;;
  *) fail "top must be acq_channel or acq_chip" ;;
esac

# TOOLS AND FILES
for tool in iverilog vvp jq timeout awk python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

kit=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$kit/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_io.v" "${sram_models[@]}" tests/scan_shift_tb.sv \
  scripts/scan_capture_targets.py "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/scan_shift.vvp" "$work/run.log"

# CELL MODELS
# Flop outputs get 10 ps: in Icarus a flop behind zero-delay clock buffers
# otherwise takes its neighbour's new value and the chain loses bits. Output pads
# become plain outputs for the RTL around a partition netlist, and the bond pads
# of a placed netlist have no model of their own.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$kit/sg13g2_stdcell.v" > "$work/cells.v"
[ "$(grep -c 'buf #(0.01) (Q' "$work/cells.v")" -gt 0 ] || fail "no flop output found in the cell models"
awk '/^module sg13g2_IOPadOut/ { out = 1 } /^endmodule/ { out = 0 }
  { if (out && $1 == "inout" && $2 == "pad;") print "\toutput pad;"; else print }' \
  "$kit/sg13g2_io.v" > "$work/io.v"
printf 'module bondpad_70x70 (pad);\n\tinout pad;\nendmodule\n' >> "$work/io.v"

# SOURCES
# Every module that a netlist defines replaces the RTL file of that name.
defined=" "
for file in "${netlists[@]}"; do
  defined+="$(sed -nE 's/^\s*module\s+\\?([A-Za-z0-9_$]+).*/\1/p' "$file" | tr '\n' ' ')"
done
case "$defined" in
  *" $top "*) ;;
  *) fail "no netlist defines $top" ;;
esac
rtl=()
for file in $(jq -r '.files[]' design.json); do
  module=$(basename "$file" .sv)
  case "$defined" in
    *" $module "*) ;;
    *) rtl+=("$file") ;;
  esac
done

# SCAN FLOPS PER MODULE
# Chains 0 to 3 run through the partitions and the rest through the top, so the
# lengths must add up to the scan flops of each module. A lockup latch adds no
# stage unless it is open on the wrong phase, so such a latch fails here.
awk '/^[ \t]*module[ \t]/ { sub(/^\\/, "", $2); sub(/\(.*/, "", $2); module = $2; count[module] += 0 }
  /^[ \t]*sg13g2_sdf[a-z0-9_]*[ \t]/ { count[module]++ }
  END { for (m in count) print m, count[m] }' "${netlists[@]}" > "$work/scan_flops.txt"
scan_flops() {
  awk -v m="$1" '$1 == m { print $2; found = 1 } END { if (!found) print 0 }' "$work/scan_flops.txt"
}
total=$(awk '{ sum += $2 } END { print sum + 0 }' "$work/scan_flops.txt")
[ "$total" -gt 0 ] || fail "no scan flops in the netlists"
echo "$name: top $top, $chains chains, scan flops: $(tr '\n' ' ' < "$work/scan_flops.txt")"

{
  [ "$top" = acq_channel ] || echo '`define CHIP_TOP'
  echo "\`define CHAINS $chains"
  echo "\`define LENGTH_BOUND $((total + 64))"
} > "$work/scan_shift_config.svh"

# CAPTURE TARGETS
# Every clock gate of the top and the registers behind it. A partition's bank gates
# are checked on every register, a root gate on 64 of its registers.
[ "$top" = acq_channel ] && kept=256 || kept=64
rm -f "$work/scan_capture_targets.svh"
python3 scripts/scan_capture_targets.py --top "$top" --limit $kept --output "$work/scan_capture_targets.svh" \
  "${netlists[@]}" > "$work/targets.log" 2>&1 || fail "capture targets: $(tail -1 "$work/targets.log")"
sed "s/^scan_capture_targets: /$name: /" "$work/targets.log"
gates=$(sed -nE 's/^localparam int CAPTURE_GATES = ([0-9]+);$/\1/p' "$work/scan_capture_targets.svh")
[ -n "$gates" ] && [ "$gates" -gt 0 ] || fail "no clock gate of $top has registers behind it"

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" tests/scan_shift_tb.sv \
  "${rtl[@]}" "${netlists[@]}" "$work/cells.v" "$work/io.v" "${sram_models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone\|sorry: constant selects' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog exit $status, see $work/compile.log"

timeout "$limit" vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1
status=$?
grep '^scan_\(shift\|capture\):' "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/run.log"

verdict=$(grep '^scan_shift: \(PASS\|FAIL\)' "$work/run.log" | tail -1)
case "$verdict" in
  "scan_shift: PASS") ;;
  "scan_shift: FAIL"*) fail "see $work/run.log" ;;
  *) fail "no verdict from the bench, see $work/run.log" ;;
esac

grep -q "^scan_capture: $gates gates checked$" "$work/run.log" || fail "the capture case did not check all $gates gates"

# CHAIN LENGTHS AGAINST THE NETLIST
lengths=()
for ((c = 0; c < chains; c++)); do
  length=$(sed -nE "s/^scan_shift: chain $c length ([0-9]+)$/\1/p" "$work/run.log")
  [ -n "$length" ] || fail "no length reported for chain $c"
  lengths+=("$length")
done
if [ "$top" = acq_channel ]; then
  expected=$(scan_flops acq_channel)
  [ "${lengths[0]}" -eq "$expected" ] || fail "chain 0 measures ${lengths[0]} stages, the netlist has $expected scan flops"
else
  partition=$(scan_flops acq_channel)
  top_chains=0
  for ((c = 0; c < chains; c++)); do
    if [ $c -lt 4 ]; then
      [ "${lengths[c]}" -eq "$partition" ] || fail "chain $c measures ${lengths[c]} stages, a partition has $partition scan flops"
    else
      top_chains=$((top_chains + lengths[c]))
    fi
  done
  expected=$(scan_flops acq_chip)
  [ "$chains" -le 4 ] || [ $top_chains -eq "$expected" ] \
    || fail "the top chains measure $top_chains stages, the top has $expected scan flops"
fi
echo "$name: PASS (lengths ${lengths[*]})"
