#!/usr/bin/env bash
# Runs every CI check, the functional ones beside the flow ones, and exits
# non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" >> "$results"
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name $((SECONDS - start))" >> "$results"
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# model, unit tests, the four-state reset run and the sign-off tool's bench, mutants and coverage
functional() {
    step model_tests python3 -m pytest -q model
    step cases_current python3 model/make_cases.py --check
    step control_unit make -C tests/control
    step slice_unit make -C tests/slice
    step reset_four_state make -C checks/reset_four_state
    step signoff_slice_function signoff run signoff/mlse_slice.toml --only lock,design,bench,mutants,coverage -j 4 \
        --out build/ci/signoff_slice_function
    step signoff_top_function signoff run signoff/parakeet_mlse.toml --only lock,design,bench,mutants,coverage -j 4 \
        --out build/ci/signoff_top_function
}

# the slice through global placement, both levels placed (the top on the placed slice's views), early
# sign-off and the floorplan check
physical() {
    step slice_flow make ci-flow
    step slice_early signoff run signoff/mlse_slice.toml --early build/mlse_slice/ci_global_place.odb \
        --out build/ci/signoff_slice_early
    step floorplan_check make check-floorplan SLICE_VIEWS=placed
    step top_early signoff run signoff/parakeet_mlse.toml --early build/parakeet_mlse/3_place.odb \
        -D slice_views=build/mlse_slice/placed --out build/ci/signoff_top_early
    step floorplan_check_fails_on_bad_input make check-floorplan-bad
}

functional > build/ci/functional.out 2>&1 &
functional_pid=$!
physical > build/ci/physical.out 2>&1 &
physical_pid=$!
wait $functional_pid $physical_pid
cat build/ci/functional.out build/ci/physical.out

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
