# Power grid

source flow/lib/stage.tcl
stage_begin pdn
read_kit {slow}
read_db $build_dir/2_floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach {pattern net} {{^VDD!$} VDD {^VDDARRAY!$} VDD {^VSS!$} VSS} {
  add_global_connection -net $net -pin_pattern $pattern
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from Metal1 rails and the block's straps, whose top layers are
# the supply pins that the level above connects to.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
set lower Metal1
foreach strap $pdn_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $lower $layer]
  set lower $layer
}

# memories
foreach macro_grid [expr {[info exists pdn_macro_grids] ? $pdn_macro_grids : {}}] {
  lassign $macro_grid cells layer width pitch offset
  define_pdn_grid -name macro_$layer -macro -cells $cells -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid macro_$layer -layer $layer -width $width -pitch $pitch -offset $offset
  add_pdn_connect -grid macro_$layer -layers [list Metal4 $layer]
}

pdngen
puts "pdn: rails on Metal1, straps on [join [lmap strap $pdn_straps {lindex $strap 0}] {, }], pins on $pdn_pin_layers"
save_stage 3_pdn
