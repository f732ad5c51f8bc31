#!/bin/sh
# usage: tests/bench/run_bench.sh [run ...], a run being its plusargs joined by commas (+test=resets,+seed=2)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/tb}
period=1.25

# the clock gate cell comes from the slice bench's behavioural model
design=${BENCH_DESIGN:-$(ls rtl/common/*.v rtl/slice/*.v rtl/top/*.v tb/models/*.v tests/slice/ICGx1_ASAP7_75t_R.v)}

# BENCH_INIT=N starts every run from random flop and memory contents (seed N)
init="+verilator+rand+reset+0"
[ -n "${BENCH_INIT:-}" ] && init="+verilator+rand+reset+2 +verilator+seed+$BENCH_INIT"

# BENCH_QUICK=1 builds without C++ optimisation, for quicker rebuilds while editing
quick=""
[ -n "${BENCH_QUICK:-}" ] && quick="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# BENCH_INCLUDE=DIR is searched before rtl/, for example for an mlse_config.vh of 8 states
include="-Irtl"
[ -n "${BENCH_INCLUDE:-}" ] && include="-I$BENCH_INCLUDE -Irtl"

mkdir -p "$out/logs"
verilator --binary --timing --assert -j 3 -Wno-fatal $include --x-assign unique --x-initial unique \
  --top-module parakeet_mlse_tb --Mdir "$out/obj_dir" -o parakeet_mlse_tb \
  ${quick:+-MAKEFLAGS "$quick"} \
  $design tb/parakeet_mlse_tb.sv > "$out/logs/build.log" 2>&1 || {
  tail -20 "$out/logs/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs="+test=workload
+test=backpressure,+seed=1
+test=backpressure,+seed=2
+test=overlap
+test=lms
+test=drain
+test=registers
+test=resets,+seed=1
+test=resets,+seed=2
+test=bist"
fi

status=0
for run in $runs; do
  args=$(echo "$run" | tr ',' ' ')
  name=$(echo "$run" | tr -d '+' | tr ',=' '_-')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  "$out/obj_dir/parakeet_mlse_tb" $args $init +period_ns=$period > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  grep -q '^BENCH FAIL' "$log" && verdict="BENCH FAIL"
  printf '%-28s %-12s %6.2f s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)"
  grep -E '^FIGURE' "$log" || true
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1; grep -m1 '^mismatch' "$log" || tail -3 "$log" ;;
  esac
done
exit $status
