# Clock tree

source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/stages/padding.tcl
stage_begin cts
load_stage 4_place
pad_masters
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/$block/clock.tcl

# The kit's Liberty gives every output a fanout limit of 8 (default_max_fanout), and
# sign-off holds clock nets to it too. Where the tree's branch points lie closer together
# than the buffer distance, the tree builder leaves out the levels between them: on the
# engine the root buffer of each of nine gated branches drove its 16 last-level buffers
# directly (fanout 16, tree stage of the engine's build on commit ce6eaaf). A buffer of
# the tree that drives more than the limit is therefore copied beside itself, with its
# loads split into groups of nearby pins, each of at most the limit; every copy takes its
# input from the same net, so each load keeps its number of stages. The driver of that
# net is checked in turn, until no buffer of the tree is over.
set clock_max_fanout [expr {[info exists clock_max_fanout] ? $clock_max_fanout : 8}]

# Split a list of {x y item} into count groups of about equal size by halving along the
# wider spread.
proc split_by_place {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $points]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(round([llength $sorted] * double($first_count) / $count))}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_by_place [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] + [llength [$net getBTerms]] > $limit && $driver ne ""} {
        lappend over [list $net $driver $loads]
      }
    }
    if {[llength $over] == 0} {
      break
    }
    foreach entry $over {
      lassign $entry net driver loads
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![string match sg13g2_buf_* [$master getName]] || [llength [$net getBTerms]] > 0} {
        error "$::stage: clock net [$net getName] has [llength $loads] loads on [$inst getName] ([$master getName]), which is no buffer of the tree to copy"
      }
      set input_net [[$inst findITerm A] getNet]
      set points {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
      }
      set groups [split_by_place $points [expr {([llength $loads] + $limit - 1) / $limit}]]
      lassign [$inst getLocation] x y
      # the first group stays on the buffer's own net
      foreach group [lrange $groups 1 end] {
        incr copies
        set copy [odb::dbInst_create $block $master [$inst getName]_split_$copies]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block [$net getName]_split_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      puts "$::stage: [$inst getName] drove [llength $loads] clock pins; split into [llength $groups] buffers"
    }
  }
  if {[llength $over] > 0} {
    error "$::stage: clock nets still over a fanout of $limit after eight passes"
  }
  puts "$::stage: $copies tree buffers copied for a fanout of at most $limit"
  global_connect
}

# build the tree
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args
split_clock_fanout $clock_max_fanout
set_propagated_clock [all_clocks]
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
} else {
  repair_clock_nets
}
detailed_placement

# Read the constraints again on the built tree, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# repair against the tree
repair_setup

# block fixes after each setup repair
if {[file exists flow/$block/repair.tcl]} {
  source flow/$block/repair.tcl
}
repair_hold $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/5_cts.skew.txt
report_check_types -max_fanout -violators > $build_dir/reports/5_cts.fanout.txt
puts "cts: max_fanout_violations [sta::max_fanout_violation_count]"
report_stage 5_cts
save_stage 5_cts
