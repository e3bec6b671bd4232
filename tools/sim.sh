#!/bin/bash
# Usage: tools/sim.sh BUILD_DIR FILE_LIST TOP [PLUSARG ...]
set -euo pipefail
build=$1
list=$2
top=$3
shift 3
mkdir -p "$build"

# The bench's time scale comes from design.json by way of tests/run_bench.sh.
timescale=${NBR_TB_TIMESCALE:-1ns/1ps}
exec poppy sim -f "$list" --top "$top" --timescale "$timescale" --seed 1 --threads 4 --build-threads 4 \
  --cache "$build/cache" "$@"
