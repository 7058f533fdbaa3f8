#!/bin/sh
# Build and run the top smoke test with Verilator.
# EXTRA_RTL lists files that replace the rtl/ file of the same name. The
# engine stand-in of tests/top/stand_in replaces the engine unless ENGINE=real.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top2/smoke}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
EXTRA_RTL=${EXTRA_RTL:-}
if [ "${ENGINE:-stand_in}" != real ]; then
  EXTRA_RTL="$EXTRA_RTL tests/top/stand_in/fbc_engine.sv"
fi
mkdir -p "$BUILD"
cd "$ROOT"

# every unit of the top must exist
for unit in fbc_engine fbc_analysis fbc_synthesis; do
  if [ ! -f rtl/$unit.sv ] && ! echo "$EXTRA_RTL" | grep -q "$unit"; then
    echo "smoke: rtl/$unit.sv is missing"
    exit 1
  fi
done

# list the sources
SOURCES="rtl/fbc_pkg.sv"
if echo "$EXTRA_RTL" | grep -q fbc_prototype_pkg.sv; then
  SOURCES="$SOURCES $(echo $EXTRA_RTL | tr ' ' '\n' | grep fbc_prototype_pkg.sv)"
  EXTRA_RTL=$(echo $EXTRA_RTL | tr ' ' '\n' | grep -v fbc_prototype_pkg.sv | tr '\n' ' ')
elif [ -f rtl/fbc_prototype_pkg.sv ]; then
  SOURCES="$SOURCES rtl/fbc_prototype_pkg.sv"
fi
for file in rtl/fbc_*.sv; do
  case $file in
    rtl/fbc_pkg.sv|rtl/fbc_prototype_pkg.sv) ;;
    *) if [ -n "$EXTRA_RTL" ] && echo "$EXTRA_RTL" | grep -q "$(basename $file)"; then :; else SOURCES="$SOURCES $file"; fi ;;
  esac
done

echo "smoke: building"
verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fbc_top_smoke -Mdir "$BUILD" \
  $SOURCES $EXTRA_RTL tests/top/fbc_top_smoke.sv \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

echo "smoke: running"
"$BUILD/Vfbc_top_smoke" "$@" | tee "$BUILD/run.log"
grep -q "SMOKE PASS" "$BUILD/run.log"
