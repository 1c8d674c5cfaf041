#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

# run one check and count it: name, then the command
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    tail -n 25 "$out/$name.log"
    echo "ci: $name FAILED in $((SECONDS - start)) s, log in $out/$name.log"
  fi
}

# pass only on a sign-off verdict that is not FAIL or ERROR
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && tail -n 1 "$log.run" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# sign-off checks that need only the sources, both levels side by side
check lock signoff lock
for level in bfd_slice bfd_top bfd_top8; do
  signoff_check "$out/$level-function" signoff/$level.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-$level-function -j 5 > "$out/$level-function.out" 2>&1 &
  eval "function_$level=$!"
done

# the project's own simulations
check latency make latency
check latency8 make latency8
check latency-fault make latency-fault
check xcheck make xcheck
check xcheck-top8 make xcheck-top8
check xcheck-fault make xcheck-fault
check scan-slice make scan-slice
check scan-fault make scan-fault
check latency-queued-fails make latency-queued-fails
check survivor-lookup-check make survivor-lookup-check
check survivor-held-check make survivor-held-check
check queue-full-check make queue-full-check
check queue-read-check make queue-read-check
check scan-assert-fails make scan-assert-fails
check tx-burst make tx-burst
check tx-burst-fails make tx-burst-fails
check assert-bound make assert-bound
check assert-fails make assert-fails
check assert-close make assert-close
check create-uptime make create-uptime
check long-stall make long-stall

# the slice flow through placement, equivalence, early sign-off
check slice-equiv make slice-equiv
check slice-early make slice-early
check top-early make top-early
check top8-early make top8-early

# the floorplan and scan targets, and the project's checks on bad inputs
check check-floorplan make check-floorplan
check spare-report-slice make spare-report-slice
check check-floorplan-fails make check-floorplan-fails
check check-design-fails make check-design-fails
check check-slvt-fails make check-slvt-fails
check check-utilization-fails make check-utilization-fails
check slice-outline make slice-outline
check slice-outline-fails make slice-outline-fails
check check-channels-fails make check-channels-fails
check flat-timing-fails make flat-timing-fails
check def-compare-fails make def-compare-fails
check verdict-fails make verdict-fails
check area-fails make area-fails
check spare-report-fails make spare-report-fails

# the cause 4 mutant of the receive update
check cause-mutant-check make cause-mutant-check

# the mutants of the remote notes
check survivor-note-clear-check make survivor-note-clear-check
check survivor-note-one-check make survivor-note-one-check
check survivor-note-session-check make survivor-note-session-check
check survivor-note-reset-equivalent make survivor-note-reset-equivalent
check survivor-note-reset-probe-fails make survivor-note-reset-probe-fails

# collect the sign-off checks
for level in bfd_slice bfd_top bfd_top8; do
  eval "job=\$function_$level"
  check "$level-function" wait "$job"
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|^ +(fail|error|open)" "$out/$level-function.out"
done

# summary
if [ $failed -ne 0 ]; then
  echo "ci: missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
