#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh DEF CHAIN_REPORT OUT_DIR [EDIT_FILE]
# With an edit file, the chains are broken in a copy of the netlist first.
# SCAN_WATCH names registers whose own flops are also checked along their chains.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
def=$1
chains=$2
mkdir -p "$3" && out=$(cd "$3" && pwd)
edits=${4:-}
threads=${THREADS:-4}

for file in "$def" "$chains" ${edits:+"$edits"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL  missing $file"
    exit 1
  fi
done
rm -rf "$out"/*
start=$SECONDS

# NETLIST
if ! SCAN_DEF=$(realpath "$def") SCAN_NETLIST="$out/netlist.v" \
    timeout 600 openroad -no_splash -exit -threads "$threads" "$root/scripts/scan_shift.tcl" > "$out/netlist.log" 2>&1; then
  tail -5 "$out/netlist.log"
  echo "FAIL  no netlist from $def"
  exit 1
fi

# TRACE AND TESTBENCH
watches=()
for register in ${SCAN_WATCH:-}; do
  watches+=(--watch "$register")
done
python3 "$root/scripts/scan_shift.py" "$out/netlist.v" --chains "$chains" --out "$out" ${edits:+--break "$edits"} "${watches[@]}"
trace=$?
if [ ! -f "$out/files.txt" ]; then
  echo "FAIL  no testbench written"
  exit 1
fi

# SIMULATION
cd "$out"
mapfile -t sources < files.txt
timeout 900 "$root/tools/sim_check.sh" nbr_scan_shift "$threads" "${sources[@]}" \
  "$root/tb/models/fakeram_256x128.sv" scan_shift_tb.sv -- -nospecify > sim.log 2>&1
status=$?
grep -v 'warning:' sim.log | tail -25
echo "netlist, trace and simulation $((SECONDS - start)) s, simulation exit $status"

if [ $trace -eq 0 ] && [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' sim.log && ! grep -q 'SCAN SHIFT FAIL' sim.log; then
  exit 0
fi
exit 1
