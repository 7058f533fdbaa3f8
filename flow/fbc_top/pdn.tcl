# Top level power grid

source flow/lib/stage.tcl
stage_begin pdn
read_kit {slow}
read_db $build_dir/2_floorplan.odb

# join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 and TopMetal2 straps
lassign [lindex $pdn_straps 0] tm1_layer tm1_width tm1_pitch tm1_offset
lassign [lindex $pdn_straps 1] tm2_layer tm2_width tm2_pitch tm2_offset
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer $tm1_layer -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer $tm2_layer -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers [list Metal1 $tm1_layer]
add_pdn_connect -grid core -layers [list $tm1_layer $tm2_layer]

# find the memories and engines
set memories {}
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend memories [$inst getName]
  } elseif {$master eq "fbc_engine"} {
    lappend engines [$inst getName]
  }
}
puts "pdn: [llength $memories] memories, [llength $engines] engines"

# The memories' supply pins stand upright on Metal4 only, so Metal5 straps cross them
# and TopMetal1 joins the straps from above.
lassign $pdn_sram_straps sram_layer sram_width sram_pitch sram_offset
define_pdn_grid -name memories -macro -instances $memories -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer $sram_layer -width $sram_width -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid memories -layers [list Metal4 $sram_layer]
add_pdn_connect -grid memories -layers [list $sram_layer $tm1_layer]

# join the engines' Metal5 supply pins from TopMetal1
define_pdn_grid -name engines -macro -instances $engines -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid engines -layers [list Metal5 $tm1_layer]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "pdn: rails on Metal1, straps on $tm1_layer and $tm2_layer, memory straps on $sram_layer, pins on $pdn_pin_layers"
save_stage 3_pdn
