#!/bin/sh
# Top testbench runs with the engine stand-in
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top2/bench}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ENGINE=${ENGINE:-stand_in}
cd "$ROOT"
mkdir -p "$BUILD/logs"

# take the stand-in unless ENGINE=real
if [ "$ENGINE" = real ]; then
  ENGINE_FILES="rtl/fbc_cmac.sv rtl/fbc_divider.sv rtl/fbc_engine.sv"
else
  ENGINE_FILES="tests/top/stand_in/fbc_engine.sv"
fi
SOURCES="rtl/fbc_pkg.sv rtl/fbc_prototype_pkg.sv"
for file in $(sed -n '/"files"/,/\]/p' designs/fbc_top.json | grep -o 'rtl/[a-z_0-9]*\.sv'); do
  case $file in
    rtl/fbc_pkg.sv|rtl/fbc_prototype_pkg.sv|rtl/fbc_engine.sv|rtl/fbc_cmac.sv|rtl/fbc_divider.sv) ;;
    *) SOURCES="$SOURCES $file" ;;
  esac
done

# build
echo "bench: building with the $ENGINE engine in $BUILD"
[ -n "$NO_BUILD" ] || verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fbc_tb -Mdir "$BUILD/obj" -o bench \
  $SOURCES $ENGINE_FILES tb/fbc_tb.sv \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# Run the bench entries, or those whose plusargs contain the first argument.
# The stand-in returns e = d, so its residual comparisons fail and only the
# other errors, the figures and the assertions count.
sed -n '/"plusargs"/,/\]/p' designs/fbc_top.json | grep -o '"+[^"]*"' | tr -d '"' | while read -r args; do
  if [ $# -gt 0 ] && ! echo "$args" | grep -q -- "$1"; then
    continue
  fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/=/-/g')
  "$BUILD/obj/bench" $args +period_ns=7.5 +verilator+error+limit+100000 > "$BUILD/logs/$name.log" 2>&1 || true
  verdict=$(grep -c "BENCH PASS" "$BUILD/logs/$name.log" || true)
  [ "$verdict" = 1 ] && verdict=PASS || verdict=FAIL
  other=$(grep "%Error\|Error:" "$BUILD/logs/$name.log" | grep -v "residual sample" | grep -c . || true)
  figures=$(grep '^FIGURE\|^latency:' "$BUILD/logs/$name.log" | sed 's/^FIGURE //' | tr '\n' ' ')
  echo "bench: $name $verdict, $other errors other than residual values, $figures"
done
