#!/usr/bin/env bash
# Usage: flow/ooc.sh MODULE TOP_PARAMS FREQ OUTDIR
#   TOP_PARAMS is a comma-separated list such as VARIANT=1,SLICE=0, or "-" for none.
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: flow/ooc.sh MODULE TOP_PARAMS FREQ OUTDIR" >&2
  exit 2
fi
module=$1
params=$2
freq=$3
outdir=$4
cd "$(dirname "$0")/.."
mkdir -p "$outdir"

# SOURCES
packages=$(echo rtl/pkg/*.sv)
sources="$packages $(ls rtl/*/*.sv | grep -v '^rtl/pkg/' | tr '\n' ' ')"
models=$(echo sim/ecp5/*.v)
blackboxes=""
for primitive in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $models); do
  blackboxes="$blackboxes --blackboxed-module $primitive"
done
overrides=""
if [ "$params" != "-" ]; then
  for setting in ${params//,/ }; do
    overrides="$overrides -G $setting"
  done
fi

# SYNTHESIS
yosys -q -l "$outdir/synth.log" -p "
  read_slang $blackboxes --top $module $overrides $models $sources
  synth_ecp5 -nowidelut -noiopad -top $module
  tee -o $outdir/synth.stat stat -top $module
  write_json $outdir/$module.json"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq "$freq" \
  --json "$outdir/$module.json" --threads 2 --report "$outdir/report.json" -q -l "$outdir/pnr.log"

grep "Max frequency" "$outdir/pnr.log" | tail -n 20
grep -A3 "Total LUT4s\|TRELLIS_COMB:\|DP16KD:" "$outdir/pnr.log" | grep -v "^--" | tail -n 8
