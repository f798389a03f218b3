#!/usr/bin/env bash
# Landing checks; prints one closing line of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-8}

passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# signoff prints its verdict last: PASS, OPEN (only pending items failed), or
# PARTIAL for a run limited by --only or --early.
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" -j "$jobs" --out "$out" > "$out.log" 2>&1
  grep -v '^        note: survivor' "$out.log" | tail -30
  tail -1 "$out.log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# FUNCTION
step "lock" signoff lock
step "acq_chip function" signoff_step build/ci/acq_chip_function signoff/acq_chip.toml --only lock,design,bench,coverage,mutants
step "acq_channel function" signoff_step build/ci/acq_channel_function signoff/acq_channel.toml --only lock,design,bench,coverage,mutants

# SHORT LINES AND TABLE RESETS
step "chip top runs" make check-top-runs TOP_RUNS_JOBS=3

# EQUIVALENCE OF THE TRACKER WITH RELEASE 2.2
step "equivalence" make check-equivalence

# OWN CHECK ON ITS BAD INPUT
step "liberty view check fails its bad input" bash -c \
  '! python3 scripts/check_liberty_view.py tests/fixtures/handoff/self_timed_arc.lib'

# FLOW
step "acq_channel through global placement" make ci-flow THREADS="$jobs"
step "acq_chip synthesis" make acq_chip-synth THREADS="$jobs" CHIP_PARTITION=abstract

# SYNCHRONIZERS OUTSIDE THE WRAPPERS
step "synchronizers" make check-synchronizers
for fixture in plain_reset_sample plain_domain_sample; do
  step "synchronizer check fails $fixture" bash -c "! make check-synchronizers SYNC_LEVELS=acq_chip \
    SYNC_FIXTURE=tests/fixtures/synchronizers/$fixture.tcl CHECK_WORK=build/ci/$fixture \
    | tee /dev/stderr | grep -q 'SYNCHRONIZER CHECK PASS' \
    && grep -q '^FAIL $fixture ' build/ci/$fixture/synchronizers/acq_chip.log"
done

# EARLY CONSTRAINT CHECKS
step "acq_channel early" signoff_step build/ci/acq_channel_early signoff/acq_channel.toml --early build/acq_channel/global_place.odb
step "acq_chip early" signoff_step build/ci/acq_chip_early signoff/acq_chip.toml --early build/acq_chip/synth.v

echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
