#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=check_bench_rates
work=build/checks/bench_rates
period=""
mirror_hz=4000
jobs=4
limit=600
levels="acq_chip acq_channel"
declare -A netlist=([acq_chip]=build/acq_chip/final.v [acq_channel]=build/acq_channel/final.v)

# Each level's bench takes the sample rate in a plusarg of its own.
declare -A config=([acq_chip]=design.json [acq_channel]=designs/acq_channel.json)
declare -A rate_plusarg=([acq_chip]=adc_period_ns [acq_channel]=smp_period_ns)

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="--period NS [--mirror-hz HZ] [--chip-netlist FILE] [--partition-netlist FILE]"
usage+=" [--levels \"acq_chip acq_channel\"] [--jobs N] [--work DIR] [--timeout SECONDS]"

while [ $# -gt 0 ]; do
  case "$1" in
    --period) period="$2"; shift 2 ;;
    --mirror-hz) mirror_hz="$2"; shift 2 ;;
    --chip-netlist) netlist[acq_chip]="$2"; shift 2 ;;
    --partition-netlist) netlist[acq_channel]="$2"; shift 2 ;;
    --levels) levels="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no sample period given; usage: $usage"
[[ "$mirror_hz" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "bad mirror frequency $mirror_hz"
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "bad job count $jobs"
for level in $levels; do
  [ -n "${config[$level]:-}" ] || fail "unknown level $level"
done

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
for file in "$cell_liberty" "$platform/verilog/sg13g2_io.v" "${sram_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for level in $levels; do
  [ -f "${config[$level]}" ] || fail "missing ${config[$level]}"
  [ -f "${netlist[$level]}" ] || fail "missing ${netlist[$level]}"
  grep -q "^module $level\b" "${netlist[$level]}" || fail "${netlist[$level]} does not define $level"
  for file in $(jq -r '.files[], .bench.files[]' "${config[$level]}"); do
    [ -f "$file" ] || fail "missing $file"
  done
done

mkdir -p "$work" || fail "cannot create $work"

# CELL MODELS
# Cells come from the typical Liberty functions, with no delay. The Liberty
# gives the clock gate as a state table, which yosys skips. Pads drive one
# way only, and the bond pads have no model of their own.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $cell_liberty; proc; opt_clean;
  write_verilog -noattr $work/liberty_cells.v" > "$work/cells.log" 2>&1 || fail "yosys failed, see $work/cells.log"

# A reset that is low from the start has no edge, so a flop behind a reset
# synchronizer that starts at 0 would keep its random start until its clock
# runs. Every flop with an asynchronous set or reset is therefore also
# evaluated once at power-on. The event is one package variable, since a
# variable of each flop's own made the chip's runs many times slower.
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
# One bench binary a level on the RTL and one on its final netlist, where the
# netlist replaces the RTL file of every module that it defines (the chip's
# netlist keeps the partition's RTL). A build is kept while its sources are
# unchanged.
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -o bench)
build() {
  local folder="$1" top="$2"
  shift 2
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

for level in $levels; do
  top=$(jq -r '.bench.top' "${config[$level]}")
  bench=($(jq -r '.bench.files[]' "${config[$level]}"))
  rtl=($(jq -r '.files[]' "${config[$level]}"))
  defined=" $(sed -nE 's/^\s*module\s+\\?([A-Za-z0-9_$]+).*/\1/p' "${netlist[$level]}" | tr '\n' ' ')"
  kept=()
  for file in "${rtl[@]}"; do
    case "$defined" in
      *" $(basename "$file" .sv) "*) ;;
      *) kept+=("$file") ;;
    esac
  done
  models=("$work/cells.v" "$work/io.v" "${sram_models[@]}")
  build "$work/$level/rtl" "$top" "${models[@]}" "${rtl[@]}" "${bench[@]}" \
    || fail "$level: RTL build failed, see $work/$level/rtl/build.log"
  build "$work/$level/netlist" "$top" "${netlist[$level]}" "${models[@]}" "${kept[@]}" "${bench[@]}" \
    || fail "$level: netlist build failed, see $work/$level/netlist/build.log"
done

# RUNS
# Every run of the level's list, with its rate plusargs replaced by this rate
# and +period_ns at the first clock's period last. The RTL runs once; the
# netlist runs from three random starts and from all ones.
runs=()
for level in $levels; do
  core_period=$(jq -r '.clocks[0].period_ns' "${config[$level]}" | awk '{ printf "%g", $1 }')
  count=$(jq '.bench.plusargs | length' "${config[$level]}")
  [ "$count" -gt 0 ] || fail "${config[$level]} lists no run"
  for ((index = 0; index < count; index++)); do
    plusargs=()
    for word in $(jq -r ".bench.plusargs[$index]" "${config[$level]}"); do
      case "$word" in
        +adc_period_ns=* | +smp_period_ns=* | +mirror_hz=*) ;;
        *) plusargs+=("$word") ;;
      esac
    done
    run=$(IFS=,; echo "${plusargs[*]}" | tr -d '+')
    plusargs+=("+${rate_plusarg[$level]}=$period" "+mirror_hz=$mirror_hz" "+period_ns=$core_period")
    runs+=("$level|rtl|$run|+verilator+seed+1 ${plusargs[*]}")
    for start in 1 2 3; do
      runs+=("$level|netlist|$run.seed$start|+verilator+seed+1 ${plusargs[*]} +verilator+rand+reset+2 +verilator+seed+$start")
    done
    runs+=("$level|netlist|$run.ones|+verilator+seed+1 ${plusargs[*]} +verilator+rand+reset+1")
  done
done

# A run passes when it ends in time with exit 0, its last BENCH line is
# BENCH PASS, and it prints no BENCH FAIL, error or failed assertion.
run_one() {
  local level="$1" source="$2" run="$3" arguments="$4"
  local log="$work/$level/$source/run.$run.log"
  local started verdict status seconds
  started=$(date +%s.%N)
  echo "cd $PWD && prlimit --fsize=50000000 --core=0 --stack=1000000000 $work/$level/$source/obj/bench $arguments" \
    > "$log.cmd"
  timeout "$limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/$level/$source/obj/bench" $arguments > "$log" 2>&1
  status=$?
  seconds=$(awk -v s="$started" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }')
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict="FAIL (BENCH FAIL)"
  elif grep -q '%Error\|Assertion failed' "$log"; then
    verdict="FAIL ($(grep -m1 '%Error\|Assertion failed' "$log" | cut -c1-100))"
  elif [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
    verdict="FAIL (no BENCH PASS)"
  else
    verdict=PASS
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$level" "$source" "$run" "$verdict" "$seconds" > "$log.result"
  printf '%-12s %-8s %-28s %-6s %6s s\n' "$level" "$source" "$run" "${verdict%% *}" "$seconds"
}

echo "$name: ${#runs[@]} runs at $period ns behind a $mirror_hz Hz mirror, $jobs at a time"
rm -f "$work"/*/*/run.*.log "$work"/*/*/run.*.log.cmd "$work"/*/*/run.*.log.result
started=$SECONDS
for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  IFS='|' read -r level source run arguments <<< "$entry"
  run_one "$level" "$source" "$run" "$arguments" &
done
wait

# VERDICT
results=$(cat "$work"/*/*/run.*.log.result 2>/dev/null)
total=$(grep -c . <<< "$results")
passed=$(awk -F'\t' '$4 == "PASS"' <<< "$results" | grep -c .)
[ "$total" -eq "${#runs[@]}" ] || fail "only $total results for ${#runs[@]} runs"
awk -F'\t' '$4 != "PASS" { print "  " $1 " " $2 " " $3 ": " $4 ", see '"$work"'/" $1 "/" $2 "/run." $3 ".log" }' \
  <<< "$results"
summary="$passed of $total runs pass at $period ns in $((SECONDS - started)) s"
[ "$passed" -eq "$total" ] || fail "$summary"
echo "$name: PASS ($summary)"
