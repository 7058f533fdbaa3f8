# Top level floorplan

set db_block [ord::get_db_block]
set db [ord::get_db]

# Find the instances of one master under one hierarchy prefix, in either separator style.
proc instances_of {prefix master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$prefix eq "" || [regexp "^${prefix}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# measure the macros
lassign [master_size fbc_engine] engine_width engine_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] coef_width coef_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] history_width history_height
puts "floorplan: engine $engine_width x $engine_height, coefficient memory $coef_width x $coef_height, history memory $history_width x $history_height"

# size the core from the engine stack on the row and site grid, then widen the die to the aspect ratio
set site_width 0.48
set site_height 3.78
set margin_x [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y [expr {$site_height * ceil($die_margin / $site_height)}]
set core_height [expr {$north_strip_height + $south_strip_height + 2 * ($strip_gap + $engine_height) + $engine_channel}]
set core_height [expr {$site_height * ceil($core_height / $site_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$site_width * ceil($die_aspect * $die_height / $site_width)}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Make the tracks on the cells' own grid before the macros go in, because place_macro snaps
# macro pins to them and the platform's pitches miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# derive the regions
set core [$db_block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle_x [expr {$die_width / 2.0}]
set south_engine_y [expr {$core_bottom + $south_strip_height + $strip_gap}]
set north_engine_y [expr {$south_engine_y + $engine_height + $engine_channel}]
set spine_left [expr {$core_left + $engine_width + $engine_gap}]
set spine_right [expr {$core_right - $engine_width - $engine_gap}]
set spine_bottom $south_engine_y
set spine_top [expr {$north_engine_y + $engine_height}]
set bank_height [expr {$coef_height + $bank_channel + $history_height}]

# Centre the band on the channel between the engine pairs, where the engine pins are,
# and stack the banks right against it to keep the crossbar wires short.
set channel_middle [expr {$south_engine_y + $engine_height + $engine_channel / 2.0}]
set centre_bottom [expr {$channel_middle - $centre_band_height / 2.0}]
set centre_top [expr {$channel_middle + $centre_band_height / 2.0}]
set stack_top [expr {$centre_top + 2 * $bank_height + $bank_gap}]
set stack_bottom [expr {$centre_bottom - 2 * $bank_height - $bank_gap}]
puts [format "floorplan: spine %.2f x %.2f um, centre band %.2f um, bank stack %.2f to %.2f um" \
  [expr {$spine_right - $spine_left}] [expr {$spine_top - $spine_bottom}] $centre_band_height $stack_bottom $stack_top]
if {$stack_top > $spine_top - $spine_end_gap || $stack_bottom < $spine_bottom + $spine_end_gap} {
  error "floorplan: the bank stack does not fit the spine"
}

# place the engines with their pins towards the spine at mid-height
set engine_east_x [expr {$core_right - $engine_width}]
foreach {name x y orient} [list \
  u_engine0 $core_left $north_engine_y R0 \
  u_engine1 $engine_east_x $north_engine_y MY \
  u_engine2 $core_left $south_engine_y MX \
  u_engine3 $engine_east_x $south_engine_y R180] {
  set inst [$db_block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Pull a north engine down by whole Metal3 tracks where snapping widened its channel.
set track [[[$db getTech] findLayer Metal3] getPitch]
foreach {north south} {u_engine0 u_engine2 u_engine1 u_engine3} {
  set north_inst [$db_block findInst $north]
  set south_top [[[$db_block findInst $south] getBBox] yMax]
  set north_bottom [[$north_inst getBBox] yMin]
  set excess [expr {$north_bottom - $south_top - [ord::microns_to_dbu $engine_channel]}]
  if {$excess > 0} {
    set steps [expr {($excess + $track - 1) / $track}]
    lassign [$north_inst getLocation] x y
    $north_inst setPlacementStatus PLACED
    $north_inst setLocation $x [expr {$y - $steps * $track}]
    $north_inst setPlacementStatus LOCKED
  }
  set gap [ord::dbu_to_microns [expr {[[$north_inst getBBox] yMin] - $south_top}]]
  puts [format "floorplan: channel %s to %s is %.2f um" $north $south $gap]
}

# stack each bank as coefficient memory, pin channel, history memory
set coef_x [expr {$middle_x - $coef_width / 2.0}]
set history_x [expr {$middle_x - $history_width / 2.0}]
set bank_tops [list \
  $stack_top \
  [expr {$stack_top - $bank_height - $bank_gap}] \
  $centre_bottom \
  [expr {$centre_bottom - $bank_height - $bank_gap}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set top [lindex $bank_tops $bank]
  set coef [instances_of u_bank$bank RM_IHPSG13_1P_64x64_c2_bm_bist]
  set history [instances_of u_bank$bank RM_IHPSG13_2P_256x32_c2_bm_bist]
  if {[llength $coef] != 1 || [llength $history] != 1} {
    error "floorplan: bank $bank has [llength $coef] coefficient and [llength $history] history memories"
  }
  place_macro -macro_name [[lindex $coef 0] getName] \
    -location [list $coef_x [expr {$top - $coef_height}]] -orientation R0
  place_macro -macro_name [[lindex $history 0] getName] \
    -location [list $history_x [expr {$top - $bank_height}]] -orientation MX
}

# find the delay lines of the filterbanks
set rx_line [instances_of u_rx_analysis RM_IHPSG13_1P_64x64_c2_bm_bist]
set ref_line [instances_of u_ref_analysis RM_IHPSG13_1P_64x64_c2_bm_bist]
set synthesis_line [instances_of u_synthesis RM_IHPSG13_1P_64x64_c2_bm_bist]
foreach {unit line} [list u_rx_analysis $rx_line u_ref_analysis $ref_line u_synthesis $synthesis_line] {
  if {[llength $line] != 1} {
    error "floorplan: $unit has [llength $line] delay line memories"
  }
}

# put the RX delay line against the north edge, pins facing south
place_macro -macro_name [[lindex $rx_line 0] getName] \
  -location [list $coef_x [expr {$core_top - $coef_height}]] -orientation R0

# put the reference and synthesis delay lines against the south edge, pins facing north
place_macro -macro_name [[lindex $ref_line 0] getName] \
  -location [list [expr {$middle_x - $delay_line_gap / 2.0 - $coef_width}] $core_bottom] -orientation MX
place_macro -macro_name [[lindex $synthesis_line 0] getName] \
  -location [list [expr {$middle_x + $delay_line_gap / 2.0}] $core_bottom] -orientation MX

# check that every macro is placed
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}

# Remove rows under the macros and their halos, and the slivers left between macros,
# where the legalizer cannot fit a port buffer.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep cells out of the channels between engine pairs, which carry only top wires.
foreach {north south} {u_engine0 u_engine2 u_engine1 u_engine3} {
  set north_box [[$db_block findInst $north] getBBox]
  set south_box [[$db_block findInst $south] getBBox]
  set channel [odb::dbBlockage_create $db_block \
    [$north_box xMin] [$south_box yMax] [$north_box xMax] [$north_box yMin]]
}

# Keep the placer out of the strips beside the bank memories, so the north-south bank buses find tracks there.
# The blockages are soft, so buffers on those buses may still go in.
set coef_right [expr {$coef_x + $coef_width}]
foreach {bottom top} [list $centre_top $stack_top $stack_bottom $centre_bottom] {
  foreach {left right} [list [expr {$coef_x - $routing_strip_width}] $coef_x $coef_right [expr {$coef_right + $routing_strip_width}]] {
    set strip [odb::dbBlockage_create $db_block \
      [ord::microns_to_dbu [expr {max($left, $spine_left)}]] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {min($right, $spine_right)}]] [ord::microns_to_dbu $top]]
    $strip setSoft
  }
}

# place the stream pins on their strips and the clock and test pins under the spine
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    error "floorplan: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

set north_strip_bottom [expr {$core_top - $north_strip_height}]
set south_strip_top [expr {$core_bottom + $south_strip_height}]
set_io_pin_constraint -pin_names [port_names {rx_*}] \
  -region left:$north_strip_bottom-$core_top
set_io_pin_constraint -pin_names [port_names {ref_* out_*}] \
  -region right:$core_bottom-$south_strip_top
# Keep the clock and test pins off the edge under the south delay lines, where no row is
# left for their port buffers.
set delay_lines_left [expr {$middle_x - $delay_line_gap / 2.0 - $coef_width - $macro_halo}]
set delay_lines_right [expr {$middle_x + $delay_line_gap / 2.0 + $coef_width + $macro_halo}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] \
  -region bottom:$spine_left-[expr {$delay_lines_left - 20.0}]
set clock_x [expr {0.48 * round(($delay_lines_right + 20.0) / 0.48)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] \
  -pin_size {0.2 2.0}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -corner_avoidance $margin_y
