#!/usr/bin/env bash
# Usage: tools/sim_check.sh TOP THREADS FILE... [-- SIMULATOR OPTION...]
set -euo pipefail
top=$1
threads=$2
shift 2
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
[ $# -gt 0 ] && shift

exec poppy sim --top "$top" --threads "$threads" --build-threads "$threads" "$@" "${sources[@]}"
