#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=power_rate_pmt
work=""
out=""
sdc=constraints/acq_chip/mode_a.sdc
limit=3600
netlists=()
top_spef=""
bench_args=()

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="--work DIR --netlist TOP.v --netlist PARTITION.v --spef TOP.spef --out FILE.tsv [--sdc FILE]\
 [--timeout SECONDS] [--bench-arg +PLUSARG]...
DIR is the work folder of a finished scripts/check_idle_power.sh run on the same netlists, whose
simulation is run again over the idle window."

while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --spef) top_spef="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --sdc) sdc="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    --bench-arg) bench_args+=("$2"); shift 2 ;;
    --help|-h) echo "usage: $0 $usage"; exit 0 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
[ -n "$work" ] && [ -n "$out" ] && [ -n "$top_spef" ] && [ ${#netlists[@]} -eq 2 ] || fail "usage: $usage"

# FILES
for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram
liberty=("$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib"
  "$sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib")
for file in "${liberty[@]}" "${netlists[@]}" "$top_spef" "$sdc" "$work/obj/simulation" scripts/power_rate_pmt.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
scratch=$work/pmt
mkdir -p "$scratch" || fail "cannot create $scratch"
rm -f "$scratch"/*

# IDLE WINDOW
# The bench gives the window at the rate that its plusargs set.
timeout "$limit" "$work/obj/simulation" +test=idle "${bench_args[@]}" > "$scratch/idle.full.log" 2>&1
grep -q '^BENCH PASS' "$scratch/idle.full.log" || fail "the idle run does not pass, see $scratch/idle.full.log"
from=$(sed -nE 's/^FIGURE idle_from_ns ([0-9]+)$/\1/p' "$scratch/idle.full.log" | head -1)
to=$(sed -nE 's/^FIGURE idle_to_ns ([0-9]+)$/\1/p' "$scratch/idle.full.log" | head -1)
[ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] || fail "no idle window in $scratch/idle.full.log"

# ACTIVITY
timeout "$limit" "$work/obj/simulation" +test=idle "${bench_args[@]}" +power_from_ns="$from" +power_to_ns="$to" \
  +power_vcd="$scratch/idle.vcd" > "$scratch/idle.dump.log" 2>&1
grep -q '^power_window: dump to' "$scratch/idle.dump.log" || fail "no activity dump, see $scratch/idle.dump.log"
# Real variables of the bench corrupt read_vcd, as in the idle power check.
awk 'header { print; if ($1 == "$enddefinitions") header = 0; next }
  /^[#01xXzZuUbB$]/ { print }' header=1 "$scratch/idle.vcd" > "$scratch/idle.wires.vcd" \
  && mv "$scratch/idle.wires.vcd" "$scratch/idle.vcd" || fail "cannot filter the dump"

# POWER
POWER_LIBERTY="${liberty[*]}" POWER_NETLISTS="${netlists[*]}" POWER_SDC="$sdc" POWER_TOP_SPEF="$top_spef" \
  POWER_VCD="$scratch/idle.vcd" POWER_SCOPE=power_top/bench/dut PMT_OUT="$out" \
  timeout "$limit" sta -no_init -exit scripts/power_rate_pmt.tcl > "$scratch/power.log" 2>&1
rm -f "$scratch/idle.vcd"
line=$(grep '^power_rate_pmt:' "$scratch/power.log")
[ -n "$line" ] || fail "no result, see $scratch/power.log"
echo "$line"
case "$line" in
  *FAIL*) exit 1 ;;
esac
echo "$name: idle window $from to $to ns, rows in $out"
awk -F'\t' '$1 == "sum"' "$out"
