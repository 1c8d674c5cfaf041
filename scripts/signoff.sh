#!/usr/bin/env bash
# Full sign-off from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
jobs=${SIGNOFF_JOBS:-8}
rm -rf build/flow/bfd_slice build/flow/bfd_top build/flow/bfd_top8 build/flow/flat build/flow/ir \
  "$out"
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

# each engine against the slice's views, its sign-off, then the project's
# own checks on its layout, the stand-ins of the 'tool:' rows among them,
# and its hand-off views
for config in bfd_top bfd_top8; do
  step "$config-layout" make TOP_CONFIG="$config" top-final
  step "$config-power" make TOP_CONFIG="$config" top-power
  step "$config-signoff" signoff_closed "signoff/$config.toml" -j "$jobs"
  for target in flat-timing check-ir-floorplan check-ir-floorplan-fails check-ir check-ir-fails check-drc-nested \
      check-drc-nested-fails check-slvt check-utilization check-channels scan-top handoff handoff-sdc-fails \
      handoff-views-fails; do
    step "$config-$target" make TOP_CONFIG="$config" "$target"
  done
done

# the slice's own checks and the simulations of the RTL
for target in check-floorplan latency latency8 xcheck xcheck-top8 scan-slice assert-bound assert-fails; do
  step "$target" make "$target"
done

if [ $failed -ne 0 ]; then
  echo "signoff: missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
