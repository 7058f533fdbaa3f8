# Placement regions of the filterbanks, for global placement only
#
# The bank memories block Metal1 to Metal4, and Metal5 runs east-west, so no net crosses a
# bank stack north to south: it goes round the memories' ends, about 400 um each way. At a
# placement density of 0.35 the receive filterbank (about 340,000 um2 of cells with its
# internal logic) did not fit north of bank 0, and the placer put about a tenth of its
# cells in bank 0's pin channel and below. In run top_v9 the worst setup path at the slow
# corner, u_rx_analysis.poly_acc_re[3][1] to poly_acc_re[7][29], crossed bank 0's
# coefficient memory five times, through wire buffers at its west end, and missed by
# 1.697 ns. The reference and synthesis filterbanks spread north past bank 3 the same way.
#
# Each filterbank's registers and the logic between them (the cells in both the fan-in
# and the fan-out cone of its registers, stopping at any register or macro) go in a group
# whose region is its side of the bank stack: the receive filterbank north of bank 0, the
# reference and synthesis filterbanks south of bank 3 and beside bank 3's memories outside
# the routing strips. The regions bind only the global placer; they are removed before
# the first legalization, so that port, memory and repair buffers land anywhere.

proc region_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Cells reached from the registers through combinational cells, backward (bwd) from
# their inputs or forward (fwd) from their outputs, up to the next register or macro.
proc region_cone {registers direction} {
  set signal_pin [expr {$direction eq "bwd" ? "isInputSignal" : "isOutputSignal"}]
  set driver_pin [expr {$direction eq "bwd" ? "isOutputSignal" : "isInputSignal"}]
  set front {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm $signal_pin]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend front $net
        }
      }
    }
  }
  set seen [dict create]
  set marked [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm $driver_pin]} {
          continue
        }
        set inst [$iterm getInst]
        if {[region_is_sequential $inst] || [dict exists $marked $inst]} {
          continue
        }
        dict set marked $inst 1
        foreach other [$inst getITerms] {
          if {[$other $signal_pin]} {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $marked]
}

# a unit's registers and the cells between them
proc region_unit_cells {unit} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  if {$registers eq {}} {
    error "regions: no cells of $unit"
  }
  set backward [dict create]
  foreach inst [region_cone $registers bwd] {
    dict set backward $inst 1
  }
  set cells $registers
  foreach inst [region_cone $registers fwd] {
    if {[dict exists $backward $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc region_macro_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "regions: [llength $found] macros match $pattern"
  }
  return [[lindex $found 0] getBBox]
}

proc create_filterbank_regions {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::macro_halo]
  set strip [ord::microns_to_dbu $::routing_strip_width]
  set core [$block getCoreArea]
  set west_engine [region_macro_box u_engine0]
  set east_engine [region_macro_box u_engine1]
  set spine_left [expr {[$west_engine xMax] + [ord::microns_to_dbu $::engine_gap]}]
  set spine_right [expr {[$east_engine xMin] - [ord::microns_to_dbu $::engine_gap]}]
  set north_memory [region_macro_box u_bank0.u_coef_memory.*]
  set south_memory [region_macro_box u_bank3.u_history_memory.*]
  set south_coefficients [region_macro_box u_bank3.u_coef_memory.*]

  set north [list [list $spine_left [expr {[$north_memory yMax] + $halo}] $spine_right [$core yMax]]]
  set south_top [expr {[$south_memory yMin] - $halo}]
  set side_top [expr {[$south_coefficients yMax] + $halo}]
  set south [list \
    [list $spine_left [$core yMin] $spine_right $south_top] \
    [list $spine_left $south_top [expr {[$south_coefficients xMin] - $strip}] $side_top] \
    [list [expr {[$south_coefficients xMax] + $strip}] $south_top $spine_right $side_top]]

  set ::filterbank_regions {}
  foreach {name units boxes} [list north {u_rx_analysis} $north south {u_ref_analysis u_synthesis} $south] {
    set region [odb::dbRegion_create $block filterbank_$name]
    $region setRegionType EXCLUSIVE
    set region_area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      set region_area [expr {$region_area + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
    }
    # the macros inside take no cells
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set macro [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
        set height [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
        if {$width > 0 && $height > 0} {
          set region_area [expr {$region_area - [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
        }
      }
    }
    set group [odb::dbGroup_create $region filterbank_$name]
    set cell_area 0.0
    set count 0
    foreach unit $units {
      foreach inst [region_unit_cells $unit] {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
      }
    }
    set utilization [expr {$cell_area / $region_area}]
    puts [format "regions: %s region for %s: %d cells, %.0f um2 in %.0f um2 (%.3f)" \
      $name [join $units " and "] $count $cell_area $region_area $utilization]
    if {$utilization > 0.9 * $::place_density} {
      error "regions: the $name region is too full for a placement density of $::place_density"
    }
    lappend ::filterbank_regions $region $group
  }
}

proc remove_filterbank_regions {} {
  foreach {region group} $::filterbank_regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set ::filterbank_regions {}
  puts "regions: filterbank regions removed"
}
