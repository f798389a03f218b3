#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=check_top_runs
work=build/checks/top_runs
jobs=3
limit=300
chip_netlist=""
monitor=tb/acq_table_monitor.sv
runs_plusargs=("+test=short_lines +adc_period_ns=10 +mirror_hz=4000"
  "+test=short_lines +adc_period_ns=12.5 +mirror_hz=4000"
  "+test=table_reset +adc_period_ns=10 +mirror_hz=4000")

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="[--chip-netlist FILE] [--jobs N] [--work DIR] [--timeout SECONDS]"

while [ $# -gt 0 ]; do
  case "$1" in
    --chip-netlist) chip_netlist="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "bad job count $jobs"
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || fail "bad time-out $limit"

# TOOLS AND FILES
for tool in verilator yosys jq timeout prlimit md5sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram
cell_liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=("$platform/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$cell_liberty" "$platform/verilog/sg13g2_io.v" "${sram_models[@]}" design.json "$monitor"; do
  [ -f "$file" ] || fail "missing $file"
done
top=$(jq -r '.bench.top' design.json) || fail "design.json has no bench top"
rtl=($(jq -r '.files[]' design.json))
bench=($(jq -r '.bench.files[]' design.json))
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "design.json lists no RTL or no bench files"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q '^bind RM_IHPSG13_1P_1024x16_c2_bm_bist ' "$monitor" || fail "$monitor binds no monitor to the edge-table macro"
sources=(rtl)
if [ -n "$chip_netlist" ]; then
  [ -f "$chip_netlist" ] || fail "missing $chip_netlist"
  grep -q '^module acq_chip\b' "$chip_netlist" || fail "$chip_netlist does not define acq_chip"
  sources+=(netlist)
fi

mkdir -p "$work" || fail "cannot create $work"

# CELL MODELS
# The same models as the rate check's: typical Liberty functions without
# delay, every flop with an asynchronous set or reset also evaluated at
# power-on, a model of the clock gate, and pads that drive one way.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $cell_liberty; proc; opt_clean;
  write_verilog -noattr $work/liberty_cells.v" > "$work/cells.log" 2>&1 || fail "yosys failed, see $work/cells.log"
{
  printf 'package cell_power;\n  bit on = 1'"'"'b0;\nendpackage\n'
  awk '/^module / { declared = 0 }
    /^ *always @\(posedge CLK, / {
      if (!declared) { print "  initial cell_power::on = 1'"'"'b1;"; declared = 1 }
      sub(/\)$/, ", posedge cell_power::on)") }
    { print }' "$work/liberty_cells.v"
} > "$work/cells.v"
[ "$(grep -c '^module sg13g2_sdfrbpq_1\b' "$work/cells.v")" -eq 1 ] || fail "no scan flop in the cell models"
[ "$(grep -c 'posedge cell_power::on)$' "$work/cells.v")" -gt 0 ] || fail "no flop with an asynchronous reset in the cell models"
cat >> "$work/cells.v" << 'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
awk '/^module sg13g2_IOPad(In|Out)/ { pad = 1; direction = ($2 ~ /^sg13g2_IOPadIn/) ? "input" : "output" }
  /^endmodule/ { pad = 0 }
  { if (pad && $1 == "inout" && $2 == "pad;") print "\t" direction " pad;"; else print }' \
  "$platform/verilog/sg13g2_io.v" > "$work/io.v"
printf 'module bondpad_70x70 (pad);\n\tinput pad;\nendmodule\n' >> "$work/io.v"

# BUILDS
# The chip bench with the table monitor, on the RTL and, if one is given, on
# the chip's netlist in place of the RTL files of the modules it defines. A
# build is kept while its sources are unchanged.
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -o bench)
build() {
  local folder="$1"
  shift
  local digest
  digest=$( (echo "${flags[*]} $top $*"; cat "$@") | md5sum | cut -d' ' -f1)
  if [ -x "$folder/obj/bench" ] && [ "$(cat "$folder/build.digest" 2>/dev/null)" = "$digest" ]; then
    echo "$name: $folder kept"
    return 0
  fi
  rm -rf "$folder/obj" "$folder/build.digest"
  mkdir -p "$folder"
  local started=$SECONDS
  timeout 3600 verilator "${flags[@]}" -j "$jobs" --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1 \
    || return 1
  echo "$digest" > "$folder/build.digest"
  echo "$name: $folder built in $((SECONDS - started)) s"
}

models=("$work/cells.v" "$work/io.v" "${sram_models[@]}")
build "$work/rtl" "${models[@]}" "${rtl[@]}" "${bench[@]}" "$monitor" \
  || fail "RTL build failed, see $work/rtl/build.log"
if [ -n "$chip_netlist" ]; then
  defined=" $(sed -nE 's/^\s*module\s+\\?([A-Za-z0-9_$]+).*/\1/p' "$chip_netlist" | tr '\n' ' ')"
  kept=()
  for file in "${rtl[@]}"; do
    case "$defined" in
      *" $(basename "$file" .sv) "*) ;;
      *) kept+=("$file") ;;
    esac
  done
  build "$work/netlist" "$chip_netlist" "${models[@]}" "${kept[@]}" "${bench[@]}" "$monitor" \
    || fail "netlist build failed, see $work/netlist/build.log"
fi

# RUNS
# A run passes when it ends in time with exit 0, its last BENCH line is
# BENCH PASS, and it prints no BENCH FAIL, error or failed assertion.
run_one() {
  local source="$1" run="$2" arguments="$3"
  local log="$work/$source/run.$run.log"
  local started verdict status seconds
  started=$(date +%s.%N)
  echo "cd $PWD && prlimit --fsize=50000000 --core=0 --stack=1000000000 $work/$source/obj/bench $arguments" \
    > "$log.cmd"
  timeout "$limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/$source/obj/bench" $arguments > "$log" 2>&1
  status=$?
  seconds=$(awk -v s="$started" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }')
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict="FAIL ($(grep -m1 '^BENCH FAIL' "$log" | cut -c1-160))"
  elif grep -q '%Error\|Assertion failed' "$log"; then
    verdict="FAIL ($(grep -m1 '%Error\|Assertion failed' "$log" | cut -c1-160))"
  elif [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
    verdict="FAIL (no BENCH PASS)"
  else
    verdict=PASS
  fi
  printf '%s\t%s\t%s\t%s\n' "$source" "$run" "$verdict" "$seconds" > "$log.result"
  printf '%-8s %-34s %-6s %6s s\n' "$source" "$run" "${verdict%% *}" "$seconds"
}

runs=()
for source in "${sources[@]}"; do
  for plusargs in "${runs_plusargs[@]}"; do
    run=$(echo "$plusargs" | tr ' ' ',' | tr -d '+')
    runs+=("$source|$run|+verilator+seed+1 $plusargs")
  done
done

echo "$name: ${#runs[@]} runs, $jobs at a time"
rm -f "$work"/*/run.*.log "$work"/*/run.*.log.cmd "$work"/*/run.*.log.result
started=$SECONDS
for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  IFS='|' read -r source run arguments <<< "$entry"
  run_one "$source" "$run" "$arguments" &
done
wait

# VERDICT
results=$(cat "$work"/*/run.*.log.result 2>/dev/null)
total=$(grep -c . <<< "$results")
passed=$(awk -F'\t' '$3 == "PASS"' <<< "$results" | grep -c .)
[ "$total" -eq "${#runs[@]}" ] || fail "only $total results for ${#runs[@]} runs"
awk -F'\t' '$3 != "PASS" { print "  " $1 " " $2 ": " $3 ", see '"$work"'/" $1 "/run." $2 ".log" }' <<< "$results"
summary="$passed of $total runs pass in $((SECONDS - started)) s"
[ "$passed" -eq "$total" ] || fail "$summary"
echo "$name: PASS ($summary)"
