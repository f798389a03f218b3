#!/usr/bin/env bash
# Sign-off of release 1.3: the base's partition, the chip changed in metal only, and the
# project's own checks on the changed netlists. Run by make signoff-eco after make eco.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
base=${ECO_BASE:-build/eco/v1.2/build}
eco=build/eco
summary=build/signoff_eco_summary.txt
mkdir -p build
: > "$summary"

failed=0
step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    echo "$name: pass" | tee -a "$summary"
  else
    echo "$name: FAIL" | tee -a "$summary"
    failed=$((failed + 1))
  fi
}

# Only SIGNOFF PASS counts.
signoff_run() {
  local root="$1" config="$2" out="$3"
  shift 3
  mkdir -p "$(dirname "$out")"
  (cd "$root" && signoff run "$config" -j "$jobs" --out "$out" "$@") > "$out.log" 2>&1
  grep -v '^        note: survivor' "$out.log" | tail -40
  tail -1 "$out.log" | grep -q 'SIGNOFF PASS'
}

# SIGN-OFF
# The partition is the base's, unchanged, and is signed off here on the base's files:
# build/acq_channel is the base's folder when the base was built elsewhere.
if [ "$(cd "$base" && pwd -P)" != "$(cd build && pwd -P)" ]; then
  if [ -e build/acq_channel ] && [ ! -L build/acq_channel ]; then
    echo "build/acq_channel is a build of its own; move it away or set ECO_BASE=build"
    exit 1
  fi
  ln -sfn "$(cd "$base/acq_channel" && pwd -P)" build/acq_channel
fi
# The chip's check 'levels' reads the partition's report, so the partition goes first; its
# release runs beside the chip's record run, and the own checks beside the chip's release.
# ECO_SIGNOFF=0 leaves the signoff runs out, to run the own checks again on their own.
own_checks_in_background=0
if [ "${ECO_SIGNOFF:-1}" = 0 ]; then
  echo "signoff runs left out (ECO_SIGNOFF=0)" | tee -a "$summary"
elif [ "${SIGNOFF_RECORD:-1}" = 0 ]; then
  step "release acq_channel" signoff_run . signoff/acq_channel.toml build/signoff/acq_channel --release
  step "release acq_chip_eco" signoff_run . signoff/acq_chip_eco.toml build/signoff/acq_chip_eco --release
else
  step "signoff acq_channel" signoff_run . signoff/acq_channel.toml build/signoff/acq_channel --record
  (failed=0; jobs=2; step "release acq_channel" signoff_run . signoff/acq_channel.toml \
    build/signoff/acq_channel_release --release; exit $failed) > build/signoff_eco_channel.log 2>&1 &
  release_channel=$!
  jobs_all=$jobs
  jobs=$(( jobs_all - 2 ))
  step "signoff acq_chip_eco" signoff_run . signoff/acq_chip_eco.toml build/signoff/acq_chip_eco --record
  wait $release_channel || failed=$((failed + 1))
  cat build/signoff_eco_channel.log
  jobs=$(( jobs_all - 4 ))
  (failed=0; step "release acq_chip_eco" signoff_run . signoff/acq_chip_eco.toml \
    build/signoff/acq_chip_eco_release --release; exit $failed) > build/signoff_eco_chip.log 2>&1 &
  release_chip=$!
  own_checks_in_background=1
fi

# OWN CHECKS ON THE CHANGED NETLISTS
# The chip's netlist, SPEF and GDS are the changed ones; the partition's are the base's.
checks=build/checks_eco
mkdir -p $checks/netlists
cp $eco/acq_chip/final.v $checks/netlists/acq_chip.v
cp "$base/acq_channel/final.v" $checks/netlists/acq_channel.v
final_netlists="$checks/netlists/acq_chip.v $checks/netlists/acq_channel.v"
for corner in slow fast; do
  step "sdf $corner" env SDF_LEVEL=acq_chip SDF_CORNER=$corner SDF_DIR=$eco/acq_chip \
    SDF_OUT=$checks/sdf PARTITION_VIEWS="$base/acq_channel/views" \
    openroad -no_init -threads 4 -exit scripts/write_sdf.tcl
done
step "reset_x" make check-reset-x CHECK_WORK=$checks RESET_NETLISTS="$final_netlists"
step "mux_switch" make check-mux-switch CHECK_WORK=$checks MUX_TOP=acq_chip \
  MUX_NETLISTS="$final_netlists" MUX_SDF="$checks/sdf/acq_chip_slow.sdf $checks/sdf/acq_chip_fast.sdf"
step "scan_shift" make check-scan-shift CHECK_WORK=$checks SCAN_LEVELS="acq_channel acq_chip" \
  CHANNEL_SCAN_DB="$base/acq_channel/final.odb" CHIP_SCAN_DB=$eco/acq_chip/final.odb
timing="TIMING_WORK=build/timing_eco CHIP_TIMING_NETLIST=$eco/acq_chip/final.v \
  CHIP_TIMING_SPEF=$eco/acq_chip/final_{corner}.spef CHANNEL_TIMING_NETLIST=$base/acq_channel/final.v \
  CHANNEL_TIMING_SPEF=$base/acq_channel/final_{corner}.spef"
step "clock_tree" make -j4 check-clock-tree $timing
step "flat_timing" make -j4 check-flat-timing $timing
step "idle_power" make check-idle-power POWER_WORK=$checks POWER_TOP_NETLIST=$eco/acq_chip/final.v \
  POWER_TOP_SPEF=$eco/acq_chip/final_typ.spef POWER_PARTITION_NETLIST="$base/acq_channel/final.v" \
  POWER_PARTITION_SPEF="$base/acq_channel/final_typ.spef"
step "outline" make check-outline OUTLINE_DB="$base/acq_channel/final.odb"
step "density" make check-density DENSITY_GDS=$eco/acq_chip/final.gds DENSITY_WORK=$checks/density
step "mask_changes" grep -q '^MASK CHANGES PASS' $eco/mask_changes.txt

if [ "$own_checks_in_background" = 1 ]; then
  wait $release_chip || failed=$((failed + 1))
  cat build/signoff_eco_chip.log
fi

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
