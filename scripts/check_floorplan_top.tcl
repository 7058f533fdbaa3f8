# Top floorplan check
#
# Run from the repository root: openroad -exit scripts/check_floorplan_top.tcl
# with CHECK_DB naming the placed top database (default build/fbc_top/4_place.odb).

set db_file build/fbc_top/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
if {![file exists $db_file]} {
  puts "check_floorplan_top: $db_file does not exist"
  exit 1
}
source flow/fbc_top/setup.tcl
read_db $db_file
set block [ord::get_db_block]
puts "check_floorplan_top: $db_file"

set passed 0
set failed 0
proc verdict {ok label detail} {
  if {$ok} {
    incr ::passed
    puts "  ok    $label: $detail"
  } else {
    incr ::failed
    puts "  FAIL  $label: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# collect macros, cells and blockages
set engines {}
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fbc_engine"} {
    dict set engines [$inst getName] $inst
  } elseif {[$master isBlock]} {
    dict set memories [$inst getName] $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}
set hard_blockages {}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_of $blockage]
  } else {
    lappend hard_blockages [box_of $blockage]
  }
}
puts "check_floorplan_top: [dict size $engines] engines, [dict size $memories] memories, [llength $cells] cells,\
  [llength $hard_blockages] hard and [llength $soft_blockages] soft blockages"

# die
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_width die_height
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $die_aspect) < 0.01}] "die aspect" [format "%.1f x %.1f um, %.3f against %.2f" $die_width $die_height $aspect $die_aspect]

# engines: place, orientation, pin side
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]
foreach {name quadrant orient} {u_engine0 NW R0 u_engine1 NE MY u_engine2 SW MX u_engine3 SE R180} {
  if {![dict exists $engines $name]} {
    verdict 0 "$name" "missing"
    continue
  }
  set inst [dict get $engines $name]
  lassign [box_of $inst] x0 y0 x1 y1
  set west [expr {$x1 < $middle_x}]
  set north [expr {$y0 > $middle_y}]
  set actual [expr {$north ? "N" : "S"}][expr {$west ? "W" : "E"}]
  verdict [expr {$actual eq $quadrant && [$inst getOrient] eq $orient}] "$name place" \
    "$actual [$inst getOrient], expected $quadrant $orient"

  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    lappend pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set inner_edge [expr {$west ? $x1 : $x0}]
  set worst_edge 0.0
  foreach x $pin_x {
    set worst_edge [expr {max($worst_edge, abs($x - $inner_edge))}]
  }
  set near [expr {$north ? [tcl::mathfunc::max {*}$pin_y] - $y0 : $y1 - [tcl::mathfunc::min {*}$pin_y]}]
  verdict [expr {$worst_edge < 1.0 && $near <= 600.0}] "$name pins" \
    [format "%d pins within %.2f um of the spine edge, spanning %.1f um from mid-height side" [llength $pin_x] $worst_edge $near]
}

# channels between engine pairs
foreach {north south} {u_engine0 u_engine2 u_engine1 u_engine3} {
  if {![dict exists $engines $north] || ![dict exists $engines $south]} {
    continue
  }
  set gap [expr {[lindex [box_of [dict get $engines $north]] 1] - [lindex [box_of [dict get $engines $south]] 3]}]
  verdict [expr {$gap <= 30.0 + 1e-6 && abs($gap - $engine_channel) < 0.5}] "channel $north/$south" \
    [format "%.2f um, at most 30" $gap]
}

# memories: orientation and bank stacks
proc find_memory {prefix master} {
  set found {}
  dict for {name inst} $::memories {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" $name]} {
      lappend found $inst
    }
  }
  return $found
}

set spine_x0 0.0
set spine_x1 $die_width
dict for {name inst} $engines {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x1 < $middle_x} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
}
set memory_tops {}
for {set bank 0} {$bank < 4} {incr bank} {
  set coef [find_memory u_bank$bank RM_IHPSG13_1P_64x64_c2_bm_bist]
  set history [find_memory u_bank$bank RM_IHPSG13_2P_256x32_c2_bm_bist]
  if {[llength $coef] != 1 || [llength $history] != 1} {
    verdict 0 "bank $bank" "[llength $coef] coefficient and [llength $history] history memories"
    continue
  }
  set coef_box [box_of $coef]
  set history_box [box_of $history]
  set channel [expr {[lindex $coef_box 1] - [lindex $history_box 3]}]
  verdict [expr {[$coef getOrient] eq "R0" && [$history getOrient] eq "MX"}] "bank $bank orientation" \
    "coefficient [$coef getOrient] and history [$history getOrient], expected R0 (pins south) and MX (pins north)"
  verdict [expr {$channel >= $bank_channel - 0.5}] "bank $bank pin channel" [format "%.2f um, at least %.1f" $channel $bank_channel]
  set inside [expr {[lindex $coef_box 0] >= $spine_x0 && [lindex $coef_box 2] <= $spine_x1 \
    && [lindex $history_box 0] >= $spine_x0 && [lindex $history_box 2] <= $spine_x1}]
  set strip [expr {min([lindex $coef_box 0] - $spine_x0, $spine_x1 - [lindex $coef_box 2])}]
  verdict [expr {$inside && $strip >= 150.0}] "bank $bank in spine" [format "routing strips of %.1f um beside it" $strip]
  lappend memory_tops [lindex $coef_box 3] $bank [lindex $history_box 1]
}
set order {}
foreach {top bank bottom} [lsort -real -decreasing -stride 3 $memory_tops] {
  lappend order $bank
}
verdict [expr {$order eq {0 1 2 3}}] "bank order" "north to south: $order"

# delay lines in the strips, which lie north and south of the engines
set engines_top 0.0
set engines_bottom $die_height
dict for {name inst} $engines {
  set engines_top [expr {max($engines_top, [lindex [box_of $inst] 3])}]
  set engines_bottom [expr {min($engines_bottom, [lindex [box_of $inst] 1])}]
}
foreach {prefix orient side} {u_rx_analysis R0 north u_ref_analysis MX south u_synthesis MX south} {
  set line [find_memory $prefix RM_IHPSG13_1P_64x64_c2_bm_bist]
  if {[llength $line] != 1} {
    verdict 0 "$prefix delay line" "[llength $line] found"
    continue
  }
  lassign [box_of $line] x0 y0 x1 y1
  set in_strip [expr {$side eq "north" ? $y0 >= $engines_top : $y1 <= $engines_bottom}]
  verdict [expr {$in_strip && [$line getOrient] eq $orient}] "$prefix delay line" "[$line getOrient] in the $side strip"
}

# regions
set north_engine_bottom [lindex [box_of [dict get $engines u_engine0]] 1]
set south_engine_top [lindex [box_of [dict get $engines u_engine2]] 3]
set spine [list $spine_x0 [lindex [box_of [dict get $engines u_engine2]] 1] $spine_x1 [lindex [box_of [dict get $engines u_engine0]] 3]]
set centre_bottom [lindex [box_of [lindex [find_memory u_bank2 RM_IHPSG13_1P_64x64_c2_bm_bist] 0]] 3]
set centre_top [lindex [box_of [lindex [find_memory u_bank1 RM_IHPSG13_2P_256x32_c2_bm_bist] 0]] 1]
set centre_band [list $spine_x0 $centre_bottom $spine_x1 $centre_top]
verdict [expr {$centre_top - $centre_bottom >= 150.0}] "centre band" [format "%.1f um tall, at least 150" [expr {$centre_top - $centre_bottom}]]
set north_strip [list [lindex $core 0] $engines_top [lindex $core 2] [lindex $core 3]]
set south_strip [list [lindex $core 0] [lindex $core 1] [lindex $core 2] $engines_bottom]
set regions [dict create \
  "north strip" [list $north_strip] \
  "south strip" [list $south_strip] \
  "centre band" [list $centre_band] \
  "north banks" [list [list $spine_x0 $centre_top $spine_x1 [lindex $spine 3]]] \
  "south banks" [list [list $spine_x0 [lindex $spine 1] $spine_x1 $centre_bottom]]]

# keep-outs: no cell in a hard blockage or a macro halo
set keepouts $hard_blockages
dict for {name inst} [dict merge $engines $memories] {
  lappend keepouts [grow [box_of $inst] [expr {$macro_halo - 0.01}]]
}
set intruders 0
set cell_boxes {}
foreach inst $cells {
  set box [box_of $inst]
  lappend cell_boxes $box
  foreach keepout $keepouts {
    if {[overlap $box $keepout] > 0.0} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "keep-outs" "$intruders cells in hard blockages or macro halos"
set channel_blockages 0
foreach {north south} {u_engine0 u_engine2 u_engine1 u_engine3} {
  set channel [list [lindex [box_of [dict get $engines $north]] 0] [lindex [box_of [dict get $engines $south]] 3] \
    [lindex [box_of [dict get $engines $north]] 2] [lindex [box_of [dict get $engines $north]] 1]]
  foreach blockage $hard_blockages {
    if {[overlap $channel $blockage] >= [area $channel] - 1.0} {
      incr channel_blockages
    }
  }
}
verdict [expr {$channel_blockages == 2}] "engine channel blockages" "$channel_blockages of 2 channels closed to cells"

set strip_area 0.0
set strip_cells 0.0
foreach blockage $soft_blockages {
  set strip_area [expr {$strip_area + [area $blockage]}]
  foreach box $cell_boxes {
    set strip_cells [expr {$strip_cells + [overlap $box $blockage]}]
  }
}
set strip_use [expr {$strip_area > 0 ? $strip_cells / $strip_area : 1.0}]
verdict [expr {[llength $soft_blockages] >= 4 && $strip_use <= 0.10}] "spine routing strips" \
  [format "%d soft blockages, %.1f%% of their area holds cells (at most 10%%)" [llength $soft_blockages] [expr {100 * $strip_use}]]

# utilization of each region, over the area left by macros, halos and hard blockages
set limit 0.70
dict for {name boxes} $regions {
  set free 0.0
  set used 0.0
  foreach region $boxes {
    set free [expr {$free + [area $region]}]
    dict for {macro inst} [dict merge $engines $memories] {
      set free [expr {$free - [overlap $region [grow [box_of $inst] $macro_halo]]}]
    }
    foreach blockage $hard_blockages {
      set free [expr {$free - [overlap $region $blockage]}]
    }
    foreach box $cell_boxes {
      set used [expr {$used + [overlap $region $box]}]
    }
  }
  set utilization [expr {$free > 0 ? $used / $free : 1.0}]
  verdict [expr {$utilization <= $limit}] "utilization $name" \
    [format "%.1f%% of %.0f um2 (at most %.0f%%)" [expr {100 * $utilization}] $free [expr {100 * $limit}]]
}

# ports: side, span and layer
proc port_check {patterns side low high layer} {
  set misplaced {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced [$bterm getName]
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_layer [[$box getTechLayer] getName]
    lassign [box_of [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
    switch $side {
      west { set ok [expr {$x - $x0 < 1.0 && $y >= $low && $y <= $high}] }
      east { set ok [expr {$x1 - $x < 1.0 && $y >= $low && $y <= $high}] }
      south { set ok [expr {$y - $y0 < 1.0 && $x >= $low && $x <= $high}] }
    }
    if {!$ok || $pin_layer ne $layer} {
      lappend misplaced "[$bterm getName] ($pin_layer [format %.1f $x] [format %.1f $y])"
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0}] "ports $patterns" \
    "$count on the $side edge within [format %.1f $low] to [format %.1f $high] on $layer[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}
port_check {rx_*} west [lindex $north_strip 1] [lindex $north_strip 3] $pin_layer_horizontal
port_check {ref_* out_*} east [lindex $south_strip 1] [lindex $south_strip 3] $pin_layer_horizontal
port_check {clk rst_n scan_* test_mode} south $spine_x0 $spine_x1 $pin_layer_vertical

# routing layers against the locked limits
set limits [open signoff/fbc_top.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "([^"]+)"} $text -> top_layer
regexp {top_supply_layer = "([^"]+)"} $text -> top_supply_layer
verdict [expr {$max_routing_layer eq $top_layer}] "signal layers" "flow routes $min_routing_layer to $max_routing_layer, limit $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires above $top_layer" "$high_wires"

# power grid: straps on the top supply layers, every macro supply pin on a net
set strap_layers {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set strap_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set needed [list Metal1 Metal5 TopMetal1 $top_supply_layer]
set missing {}
foreach layer $needed {
  if {![dict exists $strap_layers $layer]} {
    lappend missing $layer
  }
}
verdict [expr {[llength $missing] == 0}] "supply layers" "straps on [lsort [dict keys $strap_layers]][expr {[llength $missing] ? ", missing $missing" : ""}]"
set floating 0
dict for {name inst} [dict merge $engines $memories] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "macro supply pins" "$floating without a net"

puts "check_floorplan_top: $passed passed, $failed failed"
exit [expr {$failed > 0}]
