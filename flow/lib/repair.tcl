# Rebuffer chain removal

# Take out the strings of rebuffer cells that repair_timing leaves on paths it could
# not mend. Each added stage costs more than it saves, and a chain held one path 3 ns
# late. The cells go by name, because remove_buffers with an empty list would strip
# every buffer in the block.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set feeds_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    set input_net [[$inst findITerm A] getNet]
    set fed_by_chain 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] && [llength [$input_net getITerms]] == 2} {
        set fed_by_chain 1
      }
    }
    if {$feeds_chain || $fed_by_chain} {
      lappend chained [$inst getName]
    }
  }
  puts "$::stage: [llength $chained] rebuffer cells in chains"
  if {[llength $chained] > 0} {
    remove_buffers {*}[get_cells $chained]
    estimate_parasitics [expr {$::stage eq "grt" ? "-global_routing" : "-placement"}]
    repair_setup -sequence sizeup,swap
  }
}
