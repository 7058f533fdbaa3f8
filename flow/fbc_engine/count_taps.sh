#!/bin/bash
# Engine size against tap count

set -euo pipefail
cd "$(dirname "$0")/../.."

table=build/synth/taps/cells.txt
mkdir -p build/synth/taps
printf '%-5s %8s %8s %14s %8s %10s\n' taps cells buffers without_buf flops area_um2 > "$table"

for taps in 4 5 6 7; do
  # copy the package with this tap count
  variant=build/synth/taps/$taps
  mkdir -p "$variant/rtl"
  sed -E "s/(localparam int TAPS = )[0-9]+;/\1$taps;/" rtl/fbc_pkg.sv > "$variant/rtl/fbc_pkg.sv"
  grep -q "localparam int TAPS = $taps;" "$variant/rtl/fbc_pkg.sv"

  echo "engine-taps: synthesizing at TAPS = $taps"
  FLOW_BLOCK=fbc_engine FLOW_SYNTH_DIR=$variant FLOW_RTL_VARIANT_DIR=$variant/rtl \
    yosys -q -l "$variant/synth.log" -c flow/stages/synth.tcl > /dev/null

  cells=$(awk '$1 == "cells" {print $2}' "$variant/fbc_engine.cells")
  buffers=$(awk '$1 == "buffers" {print $2}' "$variant/fbc_engine.cells")
  without=$(awk '$1 == "cells_without_buffers" {print $2}' "$variant/fbc_engine.cells")
  flops=$(awk '$1 == "flops" {print $2}' "$variant/fbc_engine.cells")
  area=$(awk '$1 == "area_um2" {print $2}' "$variant/fbc_engine.cells")
  printf '%-5s %8s %8s %14s %8s %10s\n' "$taps" "$cells" "$buffers" "$without" "$flops" "$area" >> "$table"
  echo "engine-taps: TAPS = $taps gives $without cells without buffers ($cells with), $flops flops, $area um2"
done

cat "$table"
