#!/usr/bin/env bash
# Runs every CI check in turn, keeps going after a failure, and exits
# non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}


step model_tests python3 -m pytest -q model
step cases_current python3 model/make_cases.py --check
step slice_unit make -C tests/slice
step control_unit make -C tests/control
step signoff_slice_bench signoff run signoff/mlse_slice.toml --only lock,design,bench --out build/ci/signoff_slice_bench
step signoff_top_bench signoff run signoff/parakeet_mlse.toml --only lock,design,bench --out build/ci/signoff_top_bench
step slice_flow make ci-flow
step slice_early signoff run signoff/mlse_slice.toml --early build/mlse_slice/3_place.odb --out build/ci/signoff_slice_early
step top_early signoff run signoff/parakeet_mlse.toml --early build/parakeet_mlse/synth.v --out build/ci/signoff_top_early
step floorplan_check make check-floorplan
step floorplan_check_fails_on_bad_input make check-floorplan-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
