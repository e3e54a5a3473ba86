#!/usr/bin/env bash
# Steps of the landing checks. A step that fails counts as a miss unless its key
# stands in signoff/pending, where an open item of the project's own checks is listed.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

listed_pending() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "   pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed_pending "$name"; then
    echo "   fail, listed in signoff/pending ($((SECONDS - start)) s); log in $log"
    passed=$((passed + 1))
  else
    echo "   FAIL ($((SECONDS - start)) s)"
    tail -n 30 "$log" | sed 's/^/   | /'
    failed=$((failed + 1))
  fi
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
  grep -E "^SIGNOFF|^(FAIL|OPEN)" "build/ci/$name.log" | tail -n 20 | sed 's/^/   | /'
}

# FUNCTION
step model python3 -m pytest -q model
signoff_step function-mud signoff/mud.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-mud
signoff_step function-lane signoff/mud_lane.toml --only lock,design,coverage --out build/ci/signoff-lane
step eco-source make eco-source
signoff_step function-eco signoff/mud_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-eco
step crossing-x make eco-check CHECK=crossing-x
step crossing-x-fault make crossing-x-fault

# FLOW
step flow-lane make ci-flow
step floorplan-check make check-floorplan
step floorplan-check-fault make check-floorplan-fault

# EARLY SIGN-OFF
step synth-top make synth-top
signoff_step early-lane signoff/mud_lane.toml --early build/mud_lane/place/mud_lane.odb --out build/ci/early-lane
signoff_step early-mud signoff/mud.toml --early build/mud/synth/mud.v --out build/ci/early-mud
step eco-synth make eco-synth
signoff_step early-eco signoff/mud_eco.toml --early build/eco/mud/synth/mud.v --out build/ci/early-eco

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
