#!/bin/bash
# Usage: tests/run_bench.sh [verilator|simulator|all] [test ...]
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
mode=${1:-all}
[ $# -gt 0 ] && shift
build=${NBR_TB_BUILD:-/var/cache/nbr-build/tb}
mkdir -p "$build/logs"

# FILES AND RUNS FROM design.json
eval "$(python3 - "$@" <<'PY'
import json, shlex, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
files = bench.get("files") or ["model/nbr_model_pkg.sv", "tb/nbr_tb_pkg.sv", "tb/nbr_tb_host_pkg.sv",
                               "tb/nbr_tb_phy_pkg.sv", "tb/nbr_tb_axi_pkg.sv", "tb/nbr_tb_tests_pkg.sv",
                               "tb/nbr_tb_host.sv", "tb/nbr_tb_phy.sv", "tb/nbr_tb_axi.sv", "tb/nbr_tb.sv"]
runs = bench.get("plusargs") or ["+test=workload", "+test=ack", "+test=link_errors", "+test=credits",
                                 "+test=resets_link", "+test=resets_nand", "+test=resets_ctl",
                                 "+test=timing", "+test=protocol"]
wanted = sys.argv[1:]
if wanted:
    runs = [r for r in runs if any(r.split()[0] == "+test=" + w for w in wanted)]
period = design["clocks"][0]["period_ns"]
def array(name, items):
    print("%s=(%s)" % (name, " ".join(shlex.quote(i) for i in items)))
array("rtl_files", design["files"])
array("bench_files", files)
array("runs", runs)
print("period=%s" % period)
print("timescale=%s" % shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("bench_top=%s" % shlex.quote(bench.get("top") or "nbr_tb"))
PY
)"

# Kit cells and macros for RTL simulation
models=(tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv)
all_files=("${models[@]}" "${rtl_files[@]}" "${bench_files[@]}")
printf '%s\n' "${all_files[@]/#/$root/}" > "$build/files.f"
export NBR_TB_TIMESCALE=$timescale

failures=0

# A run passes when the last line it prints is BENCH PASS and nothing reports a failure.
check_log() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|%Error\|assert.*fail\|\$error' "$log" "$log.err"; then
    echo pass
  else
    echo FAIL
  fi
}

run_all() {
  local tool=$1
  local total=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$tool-$name.log"
    start=$(date +%s.%N)
    if [ "$tool" = verilator ]; then
      # shellcheck disable=SC2086
      timeout 300 "$build/verilator/$bench_top" $run +period_ns=$period > "$log" 2> "$log.err"
    else
      # shellcheck disable=SC2086
      timeout 900 tools/sim.sh "$build/simulator" "$build/files.f" "$bench_top" $run +period_ns=$period > "$log" 2> "$log.err"
    fi
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(check_log "$log")
    [ "$verdict" = pass ] || failures=$((failures + 1))
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-10s %-24s %-5s %7.1f s  %s\n' "$tool" "$name" "$verdict" "$seconds" "$figures"
  done
  printf '%-10s %-24s %-5s %7.1f s\n' "$tool" "total" "" "$total"
}

# VERILATOR
if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$bench_top" --Mdir "$build/verilator" -o "$bench_top" \
      -f "$build/files.f" > "$build/logs/verilator-build.log" 2>&1; then
    echo "verilator build failed, see $build/logs/verilator-build.log"
    exit 1
  fi
  run_all verilator
fi

# SIMULATOR
if [ "$mode" = simulator ] || [ "$mode" = all ]; then
  run_all simulator
fi

[ "$failures" -eq 0 ]
