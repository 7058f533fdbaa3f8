#!/bin/sh
# One testbench run outside the sign-off list
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_case}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$ROOT"
if [ $# -ne 1 ]; then
  echo "usage: $0 '+case=NAME +pace=spec'" >&2
  exit 2
fi
mkdir -p "$BUILD"

# build the bench on the whole RTL, as the sign-off bench does
SOURCES=$(sed -n '/"files"/,/\]/p' designs/fbc_top.json | grep -o 'rtl/[a-z_0-9]*\.sv' | tr '\n' ' ')
echo "case: building the bench in $BUILD"
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fbc_tb -Mdir "$BUILD/obj" -o bench \
  $SOURCES tb/fbc_tb.sv \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# run it and require the pass line
echo "case: running $1"
"$BUILD/obj/bench" $1 +period_ns=7.5 > "$BUILD/run.log" 2>&1 || true
# Verilator's own report lines start with a dash and follow the bench's last line.
grep -v '^- ' "$BUILD/run.log" | tail -n 5
if [ "$(grep -v '^- ' "$BUILD/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "case: pass"
else
  echo "case: FAIL"
  exit 1
fi
