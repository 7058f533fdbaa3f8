# Padding by master. Where the block's setup gives place_padding_masters {master sites
# ...}, every cell of each master is widened by that many sites on both sides in the
# legalizations of the session that calls pad_masters. Padding lives in the session, not
# in the database, so the placement, tree and global-route stages each call it. The tree
# builder moves the engine's clock gates (sg13g2_slgcp_1) by up to hundreds of um: 18 of
# them stood in one 50 um bin after placement, and after the tree 10 stood in the bin at
# x = 1,000 to 1,050 um, y = 300 to 350 um, and 10 in another.

proc pad_masters {} {
  if {![info exists ::place_padding_masters]} {
    return
  }
  foreach {master sites} $::place_padding_masters {
    set padded [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $padded] == 0} {
      error "$::stage: no cell of $master to pad"
    }
    puts "$::stage: [llength $padded] cells of $master padded by $sites sites a side"
    set_placement_padding -instances $padded -left $sites -right $sites
  }
}
