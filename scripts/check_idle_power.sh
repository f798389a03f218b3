#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=check_idle_power
work=build/checks/idle_power
limit_pct=15
max_workload_mw=""
max_idle_mw=""
limit=3600
netlists=()
top_spef=""
partition_spef=""
development=0
fixture=""
breakdown=0
constraints=constraints/acq_chip
adc_period=""
build=""
windows_only=0
bench_args=()

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="--netlist TOP.v --netlist PARTITION.v --partition-spef FILE (--spef TOP.spef | --no-top-parasitics)\
 --adc-period NS [--limit PERCENT] [--max-workload-mw MW] [--max-idle-mw MW] [--work DIR] [--build DIR]\
 [--timeout SECONDS] [--fixture FILE.sv] [--breakdown]\
 [--bench-arg +PLUSARG]... (for instance +adc_period_ns=10 +mirror_hz=4000; the bench reports its windows)
 or: --windows-only [--work DIR] (reads the windows from DIR/workload.full.log and DIR/idle.full.log and stops)"

# WINDOWS
# The bench reports both windows. The idle window is idle_from_ns to
# idle_to_ns. The workload window is one mirror period in sustained operation,
# workload_power_from_ns to workload_power_to_ns (450 us to 700 us after
# workload_from_ns for a 4 kHz mirror), and must end before workload_to_ns.
# A missing figure fails the check.
declare -A window_from window_to
read_windows() {
  local figure_name test value
  for figure_name in idle:idle_from_ns idle:idle_to_ns workload:workload_from_ns workload:workload_to_ns \
      workload:workload_power_from_ns workload:workload_power_to_ns; do
    test=${figure_name%%:*}
    [ -f "$work/$test.full.log" ] || fail "no log $work/$test.full.log"
    value=$(sed -nE "s/^FIGURE ${figure_name#*:} ([0-9]+)$/\1/p" "$work/$test.full.log" | head -1)
    [ -n "$value" ] || fail "the bench gave no FIGURE ${figure_name#*:} in $work/$test.full.log"
    printf -v "figure_${figure_name#*:}" '%s' "$value"
  done
  window_from[idle]=$figure_idle_from_ns
  window_to[idle]=$figure_idle_to_ns
  window_from[workload]=$figure_workload_power_from_ns
  window_to[workload]=$figure_workload_power_to_ns
  for test in idle workload; do
    [ "${window_to[$test]}" -gt "${window_from[$test]}" ] || fail "the $test window is empty"
  done
  [ "${window_from[workload]}" -ge "$figure_workload_from_ns" ] || fail "the workload window starts before the bench's workload"
  [ "${window_to[workload]}" -le "$figure_workload_to_ns" ] || fail "the workload window ends after the bench's workload"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2"); shift 2 ;;
    --spef) top_spef="$2"; shift 2 ;;
    --partition-spef) partition_spef="$2"; shift 2 ;;
    --no-top-parasitics) development=1; shift ;;
    --limit) limit_pct="$2"; shift 2 ;;
    --max-workload-mw) max_workload_mw="$2"; shift 2 ;;
    --max-idle-mw) max_idle_mw="$2"; shift 2 ;;
    --adc-period) adc_period="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    --fixture) fixture="$2"; shift 2 ;;
    --breakdown) breakdown=1; shift ;;
    --windows-only) windows_only=1; shift ;;
    --bench-arg) bench_args+=("$2"); shift 2 ;;
    --help|-h) echo "usage: $0 $usage"; exit 0 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
if [ $windows_only -eq 1 ]; then
  read_windows
  echo "$name: windows: workload ${window_from[workload]} to ${window_to[workload]} ns, idle ${window_from[idle]}\
 to ${window_to[idle]} ns (windows only, no power computed)"
  exit 0
fi
[ ${#netlists[@]} -eq 2 ] || fail "give the top's and the partition's netlists; usage: $usage"
[ -n "$partition_spef" ] || fail "no partition parasitics given; usage: $usage"
[ -n "$top_spef" ] || [ $development -eq 1 ] || fail "no top parasitics given; usage: $usage"
[ -z "$top_spef" ] || [ $development -eq 0 ] || fail "--spef and --no-top-parasitics exclude each other"
[[ "$adc_period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no sample clock period given (--adc-period NS); usage: $usage"
build=${build:-$work/obj}

# TOOLS AND FILES
for tool in verilator yosys sta jq timeout awk md5sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram
cell_liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
liberty=("$cell_liberty" "$platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib"
  "$sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib")
sram_models=("$platform/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
bench=($(jq -r '.bench.files[]' design.json))
for file in "${liberty[@]}" "${sram_models[@]}" "$platform/verilog/sg13g2_io.v" "${bench[@]}" \
    "${netlists[@]}" "$partition_spef" $top_spef $fixture "$constraints/mode_a.sdc" "$constraints/clocks_mode_a.sdc" \
    scripts/check_idle_power.tcl scripts/power_breakdown.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q '^module acq_chip\b' "${netlists[0]}" || fail "${netlists[0]} does not define acq_chip"
grep -q '^module acq_channel\b' "${netlists[1]}" || fail "${netlists[1]} does not define acq_channel"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.vcd "$work"/*.log

# CONSTRAINTS
# Mode A's constraints are copied with adc_dclk at the period asked for, so
# the result does not depend on the period that the constraints give. The
# power script reports the period that it read, which must match.
rm -rf "$work/sdc"
mkdir -p "$work/sdc" && cp "$constraints"/*.sdc "$work/sdc/" || fail "cannot copy $constraints"
sed -i -E "s/^(create_clock -name adc_dclk -period )[0-9.]+( )/\1$adc_period\2/" "$work/sdc/clocks_mode_a.sdc"
[ "$(grep -cE "^create_clock -name adc_dclk -period $adc_period " "$work/sdc/clocks_mode_a.sdc")" -eq 1 ] \
  || fail "cannot set adc_dclk's period in $work/sdc/clocks_mode_a.sdc"
sdc=$work/sdc/mode_a.sdc

# CELL MODELS
# Verilator cannot run the kit's UDP models, so the cells come from the
# typical Liberty functions. Internal signals of a cell are kept out of the
# trace, so that the dump names only cell pins, which read_vcd annotates.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $cell_liberty; proc; opt_clean;
  write_verilog -noattr $work/liberty_cells.v" > "$work/cells.log" 2>&1 || fail "yosys failed, see $work/cells.log"
awk '/^module / { delete ports; hidden = 0 }
  $1 == "input" || $1 == "output" || $1 == "inout" {
    for (i = 2; i <= NF; i++) { port = $i; gsub(/[;,]/, "", port); ports[port] = 1 } }
  ($1 == "wire" || $1 == "reg") && !hidden {
    signal = $NF; gsub(/;/, "", signal)
    if (!(signal in ports)) { print "  /* verilator tracing_off */"; hidden = 1 } }
  /^endmodule/ && hidden { print "  /* verilator tracing_on */" }
  { print }' "$work/liberty_cells.v" > "$work/cells.v"
[ "$(grep -c '^module sg13g2_sdfrbpq_1\b' "$work/cells.v")" -eq 1 ] || fail "no scan flop in the cell models"

# The Liberty gives the clock gate as a state table, which yosys skips.
cat >> "$work/cells.v" << 'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  /* verilator tracing_off */
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  /* verilator tracing_on */
  assign GCLK = CLK & enable;
endmodule
EOF

# Pads drive one way only, and the bond pads have no model of their own.
awk '/^module sg13g2_IOPad(In|Out)/ { pad = 1; direction = ($2 ~ /^sg13g2_IOPadIn/) ? "input" : "output" }
  /^endmodule/ { pad = 0 }
  { if (pad && $1 == "inout" && $2 == "pad;") print "\t" direction " pad;"; else print }' \
  "$platform/verilog/sg13g2_io.v" > "$work/io.v"
printf 'module bondpad_70x70 (pad);\n\tinput pad;\nendmodule\n' >> "$work/io.v"

# BENCH WRAPPER
# The bench runs as it is, and the wrapper dumps the chip's pins over one window.
{
  echo '`timescale 1ns/1ps'
  echo 'module power_top;'
  echo '  acq_chip_tb bench ();'
  [ -z "$fixture" ] || echo '  power_fixture fixture ();'
  cat << 'EOF'
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 0.0;
    if (!$value$plusargs("power_vcd=%s", file_name)) file_name = "activity.vcd";
    if (to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      $display("power_window: dump from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("power_window: dump to %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule
EOF
} > "$work/power_top.sv"

printf '`verilator_config\ntracing_off -file "*RM_IHPSG13_*"\n' > "$work/trace.vlt"

# BUILD
# The build takes minutes, so it is kept while its sources are unchanged. The
# digest takes file names without their folders, so that runs at other rates,
# each in a work folder of its own, share one --build folder.
sources=("$work/trace.vlt" "${bench[@]}" "$work/power_top.sv" $fixture "${netlists[@]}" "$work/cells.v" \
  "$work/io.v" "${sram_models[@]}")
flags=(--binary --timing --trace --trace-underscore -j 2 --threads 1 -DFUNCTIONAL --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style --top-module power_top -Mdir "$build" -o simulation)
digest=$( (echo "${flags[*]} ${sources[*]##*/}"; cat "${sources[@]}") | md5sum | cut -d' ' -f1)
if [ ! -x "$build/simulation" ] || [ "$(cat "$build.digest" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$build" "$build.digest"
  started=$SECONDS
  timeout "$limit" verilator "${flags[@]}" "${sources[@]}" > "$build.txt" 2>&1 \
    || fail "verilator failed, see $build.txt"
  echo "$digest" > "$build.digest"
  echo "$name: simulation built in $((SECONDS - started)) s"
fi

# FULL RUNS
# Each run must pass on the netlist, and gives its own window.
started=$SECONDS
for test in workload idle; do
  timeout "$limit" "$build/simulation" +test=$test "${bench_args[@]}" > "$work/$test.full.log" 2>&1 &
done
wait
for test in workload idle; do
  grep -q '^BENCH PASS' "$work/$test.full.log" || fail "run $test does not pass on the netlist, see $work/$test.full.log"
done
read_windows
echo "$name: bench passes on the netlists in $((SECONDS - started)) s; windows: workload ${window_from[workload]}\
 to ${window_to[workload]} ns, idle ${window_from[idle]} to ${window_to[idle]} ns"

# ACTIVITY
started=$SECONDS
for test in workload idle; do
  timeout "$limit" "$build/simulation" +test=$test "${bench_args[@]}" +power_from_ns=${window_from[$test]} \
    +power_to_ns=${window_to[$test]} +power_vcd="$work/$test.vcd" > "$work/$test.dump.log" 2>&1 &
done
wait
for test in workload idle; do
  grep -q '^power_window: dump to' "$work/$test.dump.log" || fail "no activity dump of $test, see $work/$test.dump.log"
  ! grep -q '^BENCH FAIL' "$work/$test.dump.log" || fail "run $test failed in its window, see $work/$test.dump.log"

  # read_vcd skips the value of a real variable of the bench but takes its
  # identifier for a value change, which corrupts another signal, so such
  # lines are removed.
  awk 'header { print; if ($1 == "$enddefinitions") header = 0; next }
    /^[#01xXzZuUbB$]/ { print }' header=1 "$work/$test.vcd" > "$work/$test.wires.vcd" \
    && mv "$work/$test.wires.vcd" "$work/$test.vcd" || fail "cannot filter the dump of $test"
done
echo "$name: activity dumped in $((SECONDS - started)) s"

# POWER
# The breakdown of both windows follows the power runs, to keep two analyses
# running at a time.
started=$SECONDS
power_env=(POWER_LIBERTY="${liberty[*]}" POWER_NETLISTS="${netlists[*]}" POWER_SDC="$sdc"
  POWER_TOP_SPEF="$top_spef" POWER_PARTITION_SPEF="$partition_spef" POWER_SCOPE=power_top/bench/dut)
for test in workload idle; do
  env "${power_env[@]}" POWER_VCD="$work/$test.vcd" \
    timeout "$limit" sta -no_init -exit scripts/check_idle_power.tcl > "$work/$test.power.log" 2>&1 &
done
wait
if [ $breakdown -eq 1 ]; then
  for test in workload idle; do
    rm -f "$work/$test.breakdown.tsv"
    env "${power_env[@]}" POWER_VCD="$work/$test.vcd" POWER_BREAKDOWN_OUT="$work/$test.breakdown.tsv" \
      timeout "$limit" sta -no_init -exit scripts/power_breakdown.tcl > "$work/$test.breakdown.log" 2>&1 &
  done
  wait
  for test in workload idle; do
    grep -q '^power_breakdown:' "$work/$test.breakdown.log" && [ -s "$work/$test.breakdown.tsv" ] \
      || fail "no power breakdown for $test, see $work/$test.breakdown.log"
  done
fi
declare -A standard
for test in workload idle; do
  line=$(grep '^power:' "$work/$test.power.log")
  [ -n "$line" ] || fail "no power report for $test, see $work/$test.power.log"
  echo "$name: $test $line"
  read -r standard[$test] other annotated unannotated top_drivers partition_drivers period <<< "$(awk '
    { for (i = 2; i < NF; i += 2) value[$i] = $(i + 1) }
    END { print value["standard_mw"], value["other"], value["annotated"], value["unannotated"],
      value["unannotated_top_drivers"], value["unannotated_partition_drivers"], value["adc_period_ns"] }' <<< "$line")"
  awk -v p="$period" -v q="$adc_period" 'BEGIN { exit !(p != "" && p - q < 0.001 && q - p < 0.001) }' \
    || fail "$test: adc_dclk has a period of ${period:-(none)} ns in the power analysis, not $adc_period ns"
  [ "$other" -eq 0 ] || fail "$test: $other cells of no known library"
  [ "$partition_drivers" -eq 0 ] || fail "$test: $partition_drivers partition drivers without parasitics"
  [ $development -eq 1 ] || [ "$top_drivers" -eq 0 ] || fail "$test: $top_drivers top drivers without parasitics"
  awk -v a="$annotated" -v u="$unannotated" 'BEGIN { exit !(a / (a + u) >= 0.99) }' \
    || fail "$test: the dump annotates only $annotated of $((annotated + unannotated)) pins"
done
echo "$name: power computed in $((SECONDS - started)) s"
rm -f "$work"/*.vcd

# VERDICT
ratio=$(awk -v i="${standard[idle]}" -v w="${standard[workload]}" 'BEGIN { printf "%.2f", 100 * i / w }')
scope=$([ $development -eq 1 ] && echo "; development only, top without parasitics" || echo "")
summary="adc_dclk $adc_period ns: idle ${standard[idle]} mW${max_idle_mw:+ (limit $max_idle_mw)},"
summary+=" workload ${standard[workload]} mW${max_workload_mw:+ (limit $max_workload_mw)},"
summary+=" $ratio% (limit $limit_pct%)$scope"
missed=()
awk -v r="$ratio" -v l="$limit_pct" 'BEGIN { exit !(r <= l) }' || missed+=("ratio")
[ -z "$max_idle_mw" ] || awk -v p="${standard[idle]}" -v l="$max_idle_mw" 'BEGIN { exit !(p <= l) }' \
  || missed+=("idle")
[ -z "$max_workload_mw" ] || awk -v p="${standard[workload]}" -v l="$max_workload_mw" 'BEGIN { exit !(p <= l) }' \
  || missed+=("workload")
[ ${#missed[@]} -eq 0 ] || fail "$summary; over the limit: ${missed[*]}"
echo "$name: PASS ($summary)"
