#!/usr/bin/env bash
# Landing checks; prints one closing line of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.steps build/ci/*.out

# The chip's function check (bench, coverage and mutants) takes most of the time, so it
# runs beside the other two groups of steps with most of the cores.
function_jobs=${CI_JOBS:-12}
jobs=${CI_SIDE_JOBS:-3}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
    echo "pass $name" >> "$steps"
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    echo "FAIL $name" >> "$steps"
  fi
}

# signoff prints its verdict last: PASS, OPEN (only pending items failed), or
# PARTIAL for a run limited by --only or --early.
signoff_step() {
  local count="$1"
  local out="$2"
  shift 2
  signoff run "$@" -j "$count" --out "$out" > "$out.log" 2>&1
  grep -v '^        note: survivor' "$out.log" | tail -30
  tail -1 "$out.log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# CHIP FUNCTION
chip_function() {
  step "acq_chip function" signoff_step "$function_jobs" build/ci/acq_chip_function signoff/acq_chip.toml \
    --only lock,design,bench,coverage,mutants
}

# PARTITION FUNCTION, SHORT LINES, TABLE RESETS AND EQUIVALENCE
function_checks() {
  step "acq_channel function" signoff_step "$jobs" build/ci/acq_channel_function signoff/acq_channel.toml \
    --only lock,design,bench,coverage,mutants
  step "chip top runs" make check-top-runs TOP_RUNS_JOBS="$jobs"
  step "equivalence" make check-equivalence
  step "liberty view check fails its bad input" bash -c \
    '! python3 scripts/check_liberty_view.py tests/fixtures/handoff/self_timed_arc.lib'
}

# FLOW, SYNCHRONIZERS AND EARLY CONSTRAINT CHECKS
flow_checks() {
  step "acq_channel through global placement" make ci-flow THREADS="$jobs"
  step "acq_chip synthesis" make acq_chip-synth THREADS="$jobs" CHIP_PARTITION=abstract

  step "synchronizers" make check-synchronizers
  for fixture in plain_reset_sample plain_domain_sample; do
    step "synchronizer check fails $fixture" bash -c "make check-synchronizers SYNC_LEVELS=acq_chip \
      SYNC_FIXTURE=tests/fixtures/synchronizers/$fixture.tcl CHECK_WORK=build/ci/$fixture \
      > build/ci/$fixture.log 2>&1; cat build/ci/$fixture.log; ! grep -q 'SYNCHRONIZER CHECK PASS' build/ci/$fixture.log \
      && grep -q '^FAIL $fixture ' build/ci/$fixture/synchronizers/acq_chip.log"
  done

  # The pad ring check on rows of the kit's I/O cells: IOVDD abutting an input pad
  # breaks Cnt.b; with a filler on each side of it the row is clean.
  step "pad ring check fails its bad input" bash -c "make check-pad-ring CHECK_WORK=build/ci \
    PAD_RING_NAME=bad PAD_RING_FIXTURE='sg13g2_IOPadOut30mA sg13g2_IOPadIOVdd sg13g2_IOPadIn' \
    PAD_RING_JOBS=$jobs PAD_RING_THREADS=1 > build/ci/pad_ring_bad.log 2>&1; \
    grep -v '^pad_ring_cut' build/ci/pad_ring_bad.log; grep -q '^PAD RING CHECK FAIL' build/ci/pad_ring_bad.log \
    && grep -Eq '^ +[0-9]+ Cnt.b$' build/ci/pad_ring_bad.log"
  step "pad ring check passes its good input" make check-pad-ring CHECK_WORK=build/ci PAD_RING_NAME=good \
    PAD_RING_FIXTURE="sg13g2_IOPadOut30mA sg13g2_Filler200 sg13g2_IOPadIOVdd sg13g2_Filler200 sg13g2_IOPadIn" \
    PAD_RING_JOBS="$jobs" PAD_RING_THREADS=1

  step "acq_channel early" signoff_step "$jobs" build/ci/acq_channel_early signoff/acq_channel.toml \
    --early build/acq_channel/global_place.odb
  step "acq_chip early" signoff_step "$jobs" build/ci/acq_chip_early signoff/acq_chip.toml \
    --early build/acq_chip/synth.v
}

steps=build/ci/lock.steps
step "lock" signoff lock

groups=(chip_function function_checks flow_checks)
for group in "${groups[@]}"; do
  steps=build/ci/$group.steps
  : > "$steps"
  { $group; echo "done" >> "build/ci/$group.steps"; } > "build/ci/$group.out" 2>&1 &
done
wait

# Each group's output in turn, then the count over all steps.
for group in "${groups[@]}"; do
  cat "build/ci/$group.out"
done
passed=$(cat build/ci/*.steps | grep -c '^pass ')
failed=$(cat build/ci/*.steps | grep -c '^FAIL ')
grep '^FAIL ' build/ci/*.steps
for group in "${groups[@]}"; do
  if ! grep -qx done "build/ci/$group.steps"; then
    echo "group $group did not finish"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
