#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="${MODEL_OUT:-$root/build/model}"
mkdir -p "$out"

g++ -std=c++17 -O2 -pthread -Wall -Wextra -Werror -I"$root/model" \
  "$root/model/bridge_model.cpp" "$root/model/bridge_analysis.cpp" -o "$out/bridge_analysis"
"$out/bridge_analysis" "$@"
