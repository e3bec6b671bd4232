#!/bin/bash
# Usage: tools/sim.sh BUILD_DIR FILE_LIST TOP [PLUSARG ...]
set -euo pipefail
build=$1
list=$2
top=$3
shift 3
mkdir -p "$build"
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
  --cache "$build/cache" "$@"
