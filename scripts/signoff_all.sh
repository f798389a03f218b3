#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks on the final databases.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
summary=build/signoff_summary.txt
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

# Only SIGNOFF PASS signs a level off. OPEN (every miss listed in signoff/pending)
# is counted here as a miss too. The run records its figures in runs/signoff.csv, and
# the release bars follow in a run of their own.
signoff_level() {
  local level="$1"
  local log="build/signoff_$level$2.log"
  shift 2
  signoff run "signoff/$level.toml" -j "$jobs" "$@" > "$log" 2>&1
  grep -v '^        note: survivor' "$log" | tail -40
  tail -1 "$log" | grep -q 'SIGNOFF PASS'
}

# SIGN-OFF
# The chip's check 'levels' reads the partition's report, so the partition goes first.
# A release run's check 'record' compares its figures with runs/signoff.csv.
# SIGNOFF_RECORD=1 (default): each level's --record run writes the record, and its release
# run follows; the partition's release goes side by side with the chip's record run, in a
# folder of its own.
# SIGNOFF_RECORD=0: a rebuild of a commit whose record is committed. The flow repeats
# exactly at a fixed thread count, so each level's --release run compares with the
# committed record, and no record run is made.
if [ "${SIGNOFF_RECORD:-1}" = 0 ]; then
  step "release acq_channel" signoff_level acq_channel "" --release
  step "release acq_chip" signoff_level acq_chip "" --release
else
  step "signoff acq_channel" signoff_level acq_channel "" --record
  chip_jobs=$(( jobs - 2 ))
  (failed=0; jobs=2; step "release acq_channel" signoff_level acq_channel _release --release \
    --out build/signoff/acq_channel_release; exit $failed) > build/signoff_step_channel_release.log 2>&1 &
  release_channel=$!
  jobs_all=$jobs
  jobs=$chip_jobs
  step "signoff acq_chip" signoff_level acq_chip "" --record
  wait $release_channel || failed=$((failed + 1))
  cat build/signoff_step_channel_release.log
  jobs=$jobs_all
  step "release acq_chip" signoff_level acq_chip _release --release --out build/signoff/acq_chip_release
fi

# OWN CHECKS ON THE FINAL NETLISTS
# The mux switch check names its copies after the files, so the two final.v files
# get names of their own.
mkdir -p build/checks/netlists
cp build/acq_chip/final.v build/checks/netlists/acq_chip.v
cp build/acq_channel/final.v build/checks/netlists/acq_channel.v
final_netlists="build/checks/netlists/acq_chip.v build/checks/netlists/acq_channel.v"
# The stricter antenna reading takes about 20 minutes on one core, beside the checks below.
(failed=0; step "antenna_strict" make check-antenna-strict; exit $failed) \
  > build/signoff_step_antenna_strict.log 2>&1 &
antenna_strict=$!
for corner in slow fast; do
  step "sdf $corner" env SDF_LEVEL=acq_chip SDF_CORNER=$corner \
    openroad -no_init -threads 4 -exit scripts/write_sdf.tcl
done
step "equivalence" make check-equivalence
step "synchronizers" make check-synchronizers SYNC_STAGE=final
step "reset_x" make check-reset-x RESET_NETLISTS="$final_netlists"
# The mux switch and idle power checks run at both sample rates, 12.5 and 10 ns.
step "mux_switch" make check-mux-switch MUX_TOP=acq_chip MUX_NETLISTS="$final_netlists" \
  MUX_SDF="build/checks/sdf/acq_chip_slow.sdf build/checks/sdf/acq_chip_fast.sdf"
step "scan_shift" make check-scan-shift SCAN_LEVELS="acq_channel acq_chip" \
  CHANNEL_SCAN_DB=build/acq_channel/final.odb CHIP_SCAN_DB=build/acq_chip/final.odb
step "clock_tree" make -j4 check-clock-tree
step "flat_timing" make -j4 check-flat-timing
step "idle_power" make check-idle-power POWER_BREAKDOWN=1
step "bench_80" make check-bench-80 JOBS=4
step "top_runs" make check-top-runs TOP_RUNS_NETLIST=build/acq_chip/final.v
step "outline" make check-outline
step "density" make check-density
step "pad_ring" make check-pad-ring
wait $antenna_strict || failed=$((failed + 1))
cat build/signoff_step_antenna_strict.log

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
