#!/usr/bin/env bash
# make signoff: every level from this checkout to GDS, the sign-off command at each level and the
# project's own checks. Every step runs, and the script fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" | tee -a "$summary"
    else
        echo "FAIL $name $((SECONDS - start)) s, see $out/$name.log" | tee -a "$summary"
    fi
}

# The sign-off command passes a level only with SIGNOFF PASS; OPEN and PARTIAL exit 0 but are not signed
# off. Each run records its figures in runs/signoff.csv, which is committed from the run that passes.
signoff_level() {
    signoff run "signoff/$1.toml" -j 4 --record | tee "$out/verdict_$1.txt"
    grep -q "^SIGNOFF PASS" "$out/verdict_$1.txt"
}

# slice, then its sign-off beside the top's flow
step slice_flow make slice-final-views
step signoff_mlse_slice signoff_level mlse_slice &
slice_signoff=$!
step top_flow make top-final-views
wait $slice_signoff

# the top's sign-off, and beside it the own checks that read only the final netlists and layouts
step signoff_parakeet_mlse signoff_level parakeet_mlse &
top_signoff=$!
step scan_flush make -C checks/scan_flush slice top bad &
scan_flush=$!
step layout make check-layout
step reset_four_state make -C checks/reset_four_state rtl netlist bad
wait $top_signoff $scan_flush

# the checks that read the sign-off runs' parasitics and IR results
step flat_timing make -C checks/flat_timing all bad
step ir_instances make -C checks/ir_instances report bad
step clock_tree make -C checks/clock_tree report bad

# the block's timing models by port group, for the integration notes beside the flat run's figures
step model_ports make model-ports

failed=$(grep -c '^FAIL' "$summary")
echo "signoff: $(grep -c '^PASS' "$summary") steps passed, $failed failed"
[ "$failed" -eq 0 ]
