#!/usr/bin/env bash
# ===========================================================================
# lint.sh  Verilator lint of the whole design
# ===========================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mapfile -t files < <(grep -v -e '^#' -e '^\s*$' rtl/files.f)
models=()
for model in sim/ecp5/*.v; do
    models+=(-v "$model")
done

# RTL under -Wall; the primitive models are libraries and only elaborated
verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/fit --top-module ltf_top \
    "${files[@]}" "${models[@]}"
echo "lint: clean (${#files[@]} files)"
