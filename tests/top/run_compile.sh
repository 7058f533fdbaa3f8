#!/bin/sh
# Compile check of the top units
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top2/compile}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$ROOT"
mkdir -p "$BUILD"

UNITS="fbc_rx_ingress fbc_ref_ingress fbc_config fbc_history_writer fbc_synthesis_feed fbc_scheduler fbc_crossbar fbc_bank fbc_egress"
MODELS="$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
COMMON="rtl/fbc_pkg.sv rtl/fbc_prototype_pkg.sv rtl/fbc_sram_sp64x64.sv rtl/fbc_sram_tp256x32.sv rtl/fbc_history_writer.sv rtl/fbc_synthesis_feed.sv"
LIBDIR=$FLOW_HOME/platforms/ihp-sg13g2/lib
LIBERTY="read_liberty -lib $LIBDIR/sg13g2_stdcell_slow_1p08V_125C.lib; read_liberty -lib $LIBDIR/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib; read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
ALL=$(sed -n '/"files"/,/\]/p' designs/fbc_top.json | grep -o 'rtl/[a-z_0-9]*\.sv' | tr '\n' ' ')
failures=0

# run one tool and keep its output
check() {
  tool=$1
  unit=$2
  shift 2
  if "$@" > "$BUILD/$tool.$unit.log" 2>&1 && ! grep -v "System task" "$BUILD/$tool.$unit.log" | grep -q "error\|Error"; then
    echo "compile: $tool $unit ok"
  else
    echo "compile: $tool $unit FAILED, see $BUILD/$tool.$unit.log"
    failures=$((failures + 1))
  fi
}

# each unit alone
for unit in $UNITS; do
  case $unit in
    fbc_history_writer|fbc_synthesis_feed) files="$COMMON" ;;
    *) files="$COMMON rtl/$unit.sv" ;;
  esac
  check iverilog $unit iverilog -g2012 -DFUNCTIONAL -o "$BUILD/$unit.vvp" -s $unit $MODELS $files
  check verilator $unit verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $unit $files -DFUNCTIONAL $MODELS
  check yosys $unit yosys -q -p "$LIBERTY; read_slang --top $unit --ignore-assertions --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist $files; hierarchy -check -top $unit"
done

# the whole top, with the analysis, synthesis and engine RTL
check iverilog fbc_top iverilog -g2012 -DFUNCTIONAL -o "$BUILD/fbc_top.vvp" -s fbc_top $MODELS $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $ALL
check verilator fbc_top verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module fbc_top -DFUNCTIONAL $MODELS $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $ALL
check yosys fbc_top yosys -q -p "$LIBERTY; read_slang --top fbc_top --ignore-assertions --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist --blackboxed-module sg13g2_slgcp_1 $ALL; hierarchy -check -top fbc_top"

# the whole top with the engine stand-in, which keeps the engine's own state out of the result
STAND_IN=$(echo $ALL | tr ' ' '\n' | grep -v "fbc_engine.sv\|fbc_cmac.sv\|fbc_divider.sv" | tr '\n' ' ')
check iverilog fbc_top_stand_in iverilog -g2012 -DFUNCTIONAL -o "$BUILD/fbc_top_stand_in.vvp" -s fbc_top $MODELS $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $STAND_IN tests/top/stand_in/fbc_engine.sv

echo "compile: $failures failures"
[ $failures -eq 0 ]
