#!/usr/bin/env bash
# =============================================================================
# ci.sh: landing checks, one line of result each
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()
declare -A started

# Each check runs in the background with its own log; wait_all collects them.
launch() {
  local name="$1"
  shift
  echo "== ${name}: $*"
  ( "$@" >"build/ci/${name}.log" 2>&1 ) &
  started["$name"]=$!
}

wait_all() {
  local name
  for name in "${!started[@]}"; do
    if wait "${started[$name]}"; then
      passed=$((passed + 1))
      echo "   pass ${name}"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "   FAIL ${name}; last lines of build/ci/${name}.log:"
      tail -n 30 "build/ci/${name}.log" | sed 's/^/   | /'
    fi
  done
  started=()
}

checks="${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# Locked limits
launch lock signoff lock
wait_all

# Function checks of the base revision at each level, beside the count-bank
# flow through placement (with equivalence and the floorplan check), the free
# list's placement and the top's synthesis
for level in rcfl_top rcfl_cbank rcfl_flist; do
  launch "function_${level}" signoff run "signoff/${level}.toml" --only "$checks" -j 5 --out "build/ci/signoff_${level}"
done
launch xcheck make xcheck
launch power_breakdown make check-power-breakdown
launch flow_cbank make ci-flow
launch place_flist make place-flist
launch synth_top make synth-top
wait_all

# The final revision's patch, its function checks at each level and its
# four-state check, beside the early sign-off of the partitions on their
# placed DEF
launch final_tree make final-tree
wait_all
for level in rcfl_top rcfl_cbank rcfl_flist; do
  launch "function_${level}_final" signoff run "signoff/${level}_final.toml" --only lock,design,bench -j 4 \
    --out "build/ci/signoff_${level}_final"
done
launch xcheck_final make xcheck-final
launch early_rcfl_cbank make early-rcfl_cbank
launch early_rcfl_flist make early-rcfl_flist
wait_all

# The partitions' routing and timing views, which the top's early sign-off and
# placement read
launch views_cbank make abstract-cbank
launch views_flist make abstract-flist
wait_all

# Early sign-off of the top on its netlist
launch early_rcfl_top make early-top
wait_all

# The top through placement on the partitions' views, with its floorplan and
# scan targets. It runs after the early sign-off, whose synthesis stamp it
# shares.
launch floorplan_top make check-floorplan-top
wait_all

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
