# Scan chain stitching

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $pin connect $net
  }
  return $net
}

# Free a scan output port from the tie cell that the RTL left on it.
proc scan_release_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch every scan flop into the given number of chains, ordered along the rows so
# that each chain takes a band of the core.
proc stitch_scan_chains {bits enable_port in_port out_port {avoid_at_end {}}} {
  set chains [llength $bits]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lassign [$inst getLocation] x y
      set row [expr {int($y / 3780)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  set enable_net [scan_port_net $block $enable_port]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]
    set first [expr {$last + 1}]

    # keep synchroniser first stages off the chain end
    set end [lindex $members end]
    foreach pattern $avoid_at_end {
      if {[string match $pattern [$end getName]]} {
        set members [lreplace $members end-1 end $end [lindex $members end-1]]
        break
      }
    }

    set bit [lindex $bits $chain]
    set previous [scan_port_net $block $in_port\[$bit\]]
    foreach inst $members {
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_release_port $block $out_port\[$bit\]
    [$block findBTerm $out_port\[$bit\]] connect $previous
    puts "scan: chain $bit has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
