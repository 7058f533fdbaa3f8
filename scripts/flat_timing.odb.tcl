# Netlist and estimated parasitics of a flow database

source flow/lib/kit.tcl

set block $::env(FLAT_BLOCK)
set database $::env(FLAT_DATABASE)
set out $::env(FLAT_STAGE_OUT)

# cells, memories and the engine's view, so the timer knows every master
read_liberty [kit_cell_liberty slow]
if {$block eq "fbc_top"} {
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [kit_sram_liberty $macro slow]
  }
  read_liberty [kit_block_view fbc_engine lib slow]
}
read_db $database
read_kit_rc

# Estimate from placement, because a database before extraction has no parasitics of its own.
estimate_parasitics -placement -spef_file $out/$block.spef
write_verilog $out/$block.v
puts "PROGRESS wrote $out/$block.v and $out/$block.spef from $database"
puts "DONE $block"
