#!/bin/sh
# Build and run every testbench run of one configuration with Verilator.
# Usage: run_bench.sh [full|xlen32|small|link] [build folder]
# RTL_DIR points the build at another copy of the RTL (for planted faults), RUNS at a
# subset of the runs, and JOBS sets the build's parallel jobs.
set -eu

config=${1:-full}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
case "$config" in
  full)   top=cpu_core_tb ;;
  xlen32) top=cpu_core_xlen32_tb ;;
  small)  top=cpu_core_small_tb ;;
  link)   top=link_reset_tb ;;
  *)      echo "unknown configuration $config" >&2; exit 2 ;;
esac
build=${2:-$root/build/rtl/bench_$config}
period=${PERIOD_NS:-1.0}
rtl=${RTL_DIR:-$root/tests/cases/cpu_core/rtl}
# The link bench starts every flop at a random value, as at power-up, and runs one seed per run.
initial=
if [ "$config" = link ]; then
  initial="--x-initial unique"
  link_runs=$(seq 1 40 | sed 's/.*/+seed=& +verilator+rand+reset+2 +verilator+seed+&/' | paste -sd';')
fi
runs=${RUNS:-${link_runs:-"+test=program;+test=program +seed=2 +ready=15;+test=mode_bus;+test=debug;+test=reset_core;+test=reset_core +bus_clock;+test=reset_core_debug;+test=reset_core_short;+test=reset_core_twice;+test=reset_bus;+test=reset_bus_stores;+test=reset_dbg;+test=step;+test=step +seed=3 +ready=20;+test=step +bus_clock;+test=misc_mem;+test=reset_random +seed=1;+test=reset_random +seed=2;+test=reset_random +seed=3 +bus_fast;+test=reset_random +seed=4 +bus_clock;+test=reset_random +seed=5 +resets=64"}}

mkdir -p "$build"
# shellcheck disable=SC2086
verilator --binary --timing --assert $initial -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -Mdir "$build/obj" -o "$top" \
  -I"$here" "$rtl"/*.sv "$root"/tests/cases/cpu_core/models/*.sv \
  "$here/$top.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
cd "$root"
old_ifs=$IFS
IFS=';'
for run in $runs; do
  IFS=$old_ifs
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  "$build/obj/$top" $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  last=$(grep -v -e "^- " -e "^FIGURE " "$build/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "Assertion failed" "$build/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $last"
    status=1
  fi
done
exit $status
