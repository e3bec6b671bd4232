#!/usr/bin/env bash
# Usage: scripts/reset_xcheck.sh [-s SOURCE_DIR] OUT_DIR [PATCH]
# SOURCE_DIR holds design.json, rtl/ and tb/models/ (default: the checkout).
# With a patch, the RTL is copied to OUT_DIR/rtl and patched there first.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design_root=$root
if [ "${1:-}" = "-s" ]; then
  design_root=$(cd "$2" && pwd) || { echo "FAIL  no source folder $2"; exit 1; }
  shift 2
fi
mkdir -p "$1" && out=$(cd "$1" && pwd)
patch_file=${2:-}
threads=${THREADS:-4}

rm -rf "$out"
mkdir -p "$out"

source_root=$design_root
if [ -n "$patch_file" ]; then
  mkdir -p "$out/copy"
  cp -r "$design_root/rtl" "$out/copy/rtl"
  if ! patch -s -d "$out/copy" -p1 < "$patch_file"; then
    echo "FAIL  $patch_file does not apply"
    exit 1
  fi
  source_root=$out/copy
fi

sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_root/design.json"); do
  sources+=("$source_root/$file")
done
sources+=("$design_root/tb/models/ICGx1_ASAP7_75t_R.sv" "$design_root/tb/models/fakeram_256x128.sv" "$root/scripts/reset_xcheck.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  missing $file"
    exit 1
  fi
done

# CLK_CORE FROM THE DESIGN FILE
core_half=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 500)' "$design_root/design.json")
echo "clk_core half period $core_half ps"

# RUN
cd "$out"
start=$SECONDS
timeout 600 "$root/tools/sim_check.sh" nbr_reset_xcheck "$threads" "${sources[@]}" -- -G CORE_HALF=$core_half > sim.log 2>&1
status=$?
grep -v 'warning:' sim.log
echo "simulation exit $status, $((SECONDS - start)) s"

if [ $status -eq 0 ] && [ "$(grep -c '^RESET X CHECK PASS$' sim.log)" -eq 1 ] && ! grep -q 'RESET X CHECK FAIL' sim.log; then
  exit 0
fi
exit 1
