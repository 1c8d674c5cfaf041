#!/usr/bin/env bash
# Full sign-off from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
jobs=${SIGNOFF_JOBS:-8}
rm -rf build/flow/bfd_slice build/flow/bfd_top build/flow/flat "$out"
mkdir -p "$out"
passed=0
failed=0
missed=()

# run one step and count it: name, then the command
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    tail -n 25 "$out/$name.log"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, log in $out/$name.log"
  fi
}

# pass on SIGNOFF PASS, or on SIGNOFF OPEN where every open item is a
# 'tool:' row, whose own check runs below; read from the run's report
signoff_closed() {
  local name
  name=$(basename "$1" .toml)
  signoff run "$@"
  python3 scripts/verdict.py "build/signoff/$name/report.json"
}

# the slice to GDS and its views, then its sign-off
step slice-layout make slice-final slice-views
step slice-signoff signoff_closed signoff/bfd_slice.toml -j "$jobs"

# the top against the slice's views, then its sign-off
step top-layout make top-final
step top-power make top-power
step top-signoff signoff_closed signoff/bfd_top.toml -j "$jobs"

# the project's own checks on the layout and the RTL, the stand-ins of
# the 'tool:' rows among them, and the hand-off views
step flat-timing make flat-timing
for target in check-ir check-ir-fails check-drc-nested check-drc-nested-fails check-floorplan check-slvt \
    check-utilization check-channels latency xcheck scan-slice scan-top handoff handoff-sdc-fails; do
  step "$target" make "$target"
done

if [ $failed -ne 0 ]; then
  echo "signoff: missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
