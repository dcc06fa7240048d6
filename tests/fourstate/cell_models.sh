#!/usr/bin/env bash
# ============================================================================
# cell_models.sh  --  Kit cell models for the four-state simulation
# ============================================================================
#
# The kit ships Verilog models for its RVT cells only. The LVT cells that the
# RTL instantiates have the same functions, so their RVT models are written
# out under the LVT names, with the primitives they use.
#
# Usage: cell_models.sh KIT_VERILOG_DIR OUTPUT_FILE RTL_FILE...
set -euo pipefail

kit_dir="$1"
output="$2"
shift 2

cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_L\b' "$@" | sort -u)
if [ -z "$cells" ]; then
  echo "cell_models: no kit cells found in the RTL" >&2
  exit 1
fi

body=$(mktemp)
trap 'rm -f "$body"' EXIT

# Modules
for cell in $cells; do
  kit_name="${cell%_L}_R"
  awk -v name="$kit_name" '$1 == "module" && $2 == name { keep = 1 } keep { print } keep && /^endmodule/ { exit }' \
    "$kit_dir"/*.v >>"$body"
  if ! grep -q "^module $kit_name " "$body"; then
    echo "cell_models: no model of $kit_name in $kit_dir" >&2
    exit 1
  fi
done

# Primitives
{
  echo '`timescale 1ns/1ps'
  for primitive in $(grep -o '\baltos_[a-z0-9_]*\b' "$body" | sort -u); do
    awk -v name="$primitive" '$1 == "primitive" && $2 == name { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' \
      "$kit_dir"/*.v
  done
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$body"
} >"$output"

for cell in $cells; do
  grep -q "^module $cell " "$output"
done
echo "cell_models: $(echo $cells | wc -w) cells written to $output"
