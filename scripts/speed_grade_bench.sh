#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=speed_grade_bench
build=${SPEED_GRADE_BUILD:-build}
work=${SPEED_GRADE_WORK:-build/speed_grade/bench}
limit=${SPEED_GRADE_TIMEOUT:-600}
sims=${SPEED_GRADE_SIMS:-bench gatesim/final}
levels=${SPEED_GRADE_LEVELS:-acq_chip acq_channel}

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

# The sign-off bench and gatesim runs are repeated from the command files that
# sign-off leaves beside each log, once as run and once with the 10 ns plusargs
# put in ahead of +period_ns, one run at a time.
declare -A fast=(
  [acq_chip]="+adc_period_ns=10 +mirror_hz=4000"
  [acq_channel]="+smp_period_ns=10 +mirror_hz=4000"
)

command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$work"
table=$work/bench.tsv
printf 'level\tsim\trun\tperiod_ns\twall_s\tverilator_s\tsimulated\tsample_clock_ns\texit\tresult\terrors\n' > "$table"

runs=0
for level in $levels; do
  for sim in $sims; do
    folder=$build/signoff/$level/$sim
    commands=("$folder"/run.*.log.cmd)
    [ -f "${commands[0]}" ] || fail "no run commands in $folder"
    for file in "${commands[@]}"; do
      run=$(basename "$file" .log.cmd)
      run=${run#run.}
      original=$(cat "$file")
      [[ "$original" == *" +period_ns="* ]] || fail "$file has no +period_ns"
      for period in 12.5 10; do
        command=$original
        if [ "$period" = 10 ]; then
          command=${original/ +period_ns=/ ${fast[$level]} +period_ns=}
        fi
        log=$work/$level.${sim//\//_}.$run.$period.log
        echo "$command" > "$log.cmd"

        start=$(date +%s.%N)
        timeout "$limit" bash -c "$command" > "$log" 2>&1
        status=$?
        end=$(date +%s.%N)

        # The bench's own verdict line and any error the simulator printed
        result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
        [ -n "$result" ] || result=none
        errors=$(grep -cE 'BENCH FAIL|%Error|\$error|Assertion failed|[Aa]ssert.*fail' "$log")
        verilator=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
        simulated=$(sed -n 's/.*\$finish at \([0-9.]*[mu]*s\);.*/\1/p' "$log" | tail -n 1)
        sample=$(sed -n 's/^SIGNOFF clock \(adc_dclk\|smp_clk\) \([0-9.]*\) .*/\2/p' "$log" | tail -n 1)
        wall=$(echo "$end - $start" | bc)
        printf '%s\t%s\t%s\t%s\t%.2f\t%s\t%s\t%s\t%s\t%s\t%s\n' "$level" "$sim" "$run" "$period" "$wall" \
          "${verilator:-none}" "${simulated:-none}" "${sample:-none}" "$status" "$result" "$errors" >> "$table"
        runs=$((runs + 1))
      done
    done
  done
done

column -t -s $'\t' "$table"
echo "$name: $runs runs in $table"
