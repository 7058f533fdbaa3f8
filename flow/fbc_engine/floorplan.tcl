# Engine die and pins

# Size a square core for the starting utilization from the area after scan.
set cell_area [dict get [cell_summary] area]
set core_side [expr {3.78 * ceil(sqrt($cell_area / $core_utilization) / 3.78)}]
set die_side [expr {0.48 * ceil(($core_side + 2 * $core_margin) / 0.48)}]
puts "floorplan: cell area [format %.0f $cell_area] um2 at [format %.0f [expr {100 * $core_utilization}]]% gives a core side of [format %.1f $core_side] um and a die side of $die_side um"
if {[info exists fixed_die_side]} {
  if {$fixed_die_side < $die_side} {
    error "floorplan: the held die side of $fixed_die_side um is below the $die_side um that the cell area needs"
  }
  set die_side $fixed_die_side
  puts "floorplan: die side held at $die_side um"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
make_site_tracks

# Pack the pins on the east edge from the south corner upwards, one interface after
# another, with the bank buses nearest the corner that faces the crossbar. A port that
# the list does not name goes to the end of its interface.
set pin_groups {
  {bank_rsp_valid bank_rsp_data bank_rsp_*}
  {bank_req_valid bank_req_write bank_req_bank bank_req_coef_addr bank_req_hist_addr bank_req_wdata bank_req_*}
  {clk rst_n}
  {task_valid task_subband task_bank task_slot task_hist_index task_phase task_fresh task_zero
   task_step task_reg task_freeze task_busy task_*}
  {res_valid res_subband res_data res_*}
  {scan_en test_mode scan_in scan_out}
}
set ports {}
foreach group $pin_groups {
  foreach pattern $group {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {$name ni $ports} {
        lappend bits $name
      }
    }
    lappend ports {*}[lsort -dictionary -unique $bits]
  }
}
set all_ports [llength [get_ports *]]
if {[llength $ports] != $all_ports} {
  error "floorplan: the pin groups hold [llength $ports] of $all_ports ports"
}

set pitch [expr {0.42 * floor($pin_span / [llength $ports] / 0.42)}]
set y [expr {$core_margin + 2.1}]
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $die_side $y] -pin_size {0.6 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "floorplan: [llength $ports] pins on $pin_layer at the east edge, pitch $pitch um, from [format %.1f [expr {$core_margin + 2.1}]] to [format %.1f [expr {$y - $pitch}]] um"
