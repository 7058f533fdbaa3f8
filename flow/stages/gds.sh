#!/usr/bin/env bash
# GDS stream-out

set -euo pipefail

block=$FLOW_BLOCK
build_dir=$FLOW_BUILD_DIR
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# read the block's memories and hardened blocks from its settings
query() {
  printf 'proc kit_block_view {b k {c ""}} {return build/$b/abstract/$b.lef}\nsource flow/%s/setup.tcl\nputs [join $%s " "]\n' "$block" "$1" | tclsh
}
srams=$(query sram_macros)
blocks=$(query hard_blocks)

lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
gds=("$platform/gds/sg13g2_stdcell.gds")
for macro in $srams; do
  lefs+=("$sram_dir/lef/$macro.lef")
  gds+=("$sram_dir/gds/$macro.gds")
done
for name in $blocks; do
  lefs+=("build/$name/abstract/$name.lef")
  gds+=("build/$name/6_final.gds")
done
for file in "${lefs[@]}" "${gds[@]}" "$build_dir/6_final.def"; do
  if [[ ! -f $file ]]; then
    echo "gds: missing $file" >&2
    exit 1
  fi
done

# Write the technology file with absolute LEF paths, because KLayout looks for the
# LEFs from the DEF's folder and silently drops the vias when it misses them.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$build_dir/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build_dir" \
  --map-files "$platform/sg13g2.map"
echo "gds: technology file $build_dir/klayout.lyt with ${#lefs[@]} LEF files"

# The SRAM LEFs also define the arrays' edge and tap cells, which no design places and
# whose layouts carry other names in the SRAM GDS: let them stay empty.
export GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# merge the routed DEF with the cell and macro layouts
klayout -zz -rd design_name="$block" -rd in_def="$build_dir/6_final.def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$build_dir/6_final.gds" \
  -rd tech_file="$build_dir/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
if [[ ! -s $build_dir/6_final.gds ]]; then
  echo "gds: no $build_dir/6_final.gds written" >&2
  exit 1
fi
echo "gds: wrote $build_dir/6_final.gds ($(stat -c %s "$build_dir/6_final.gds") bytes)"
