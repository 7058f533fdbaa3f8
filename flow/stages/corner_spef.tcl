# Extracted parasitics at the corners' extremes

# Sign-off times the slow corner with maximum RC and the fast one with minimum RC: for
# this kit it scales the extracted capacitance by 1.12 and 0.88 (the SPEF's C_UNIT) and
# keeps the resistance, about 11% either side of nominal ('signoff help timing',
# corners). Write the database's extraction to a SPEF (unless the SPEF was written
# elsewhere), write a copy for each of the session's corners with the capacitance unit
# scaled so, and read each for its corner.
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spef {spef corners {write 1}} {
  if {$write} {
    write_spef $spef
  }
  set handle [open $spef r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$::stage: $spef has no '*C_UNIT 1 PF' line to scale"
  }
  foreach corner $corners {
    if {![dict exists $::corner_cap_scale $corner]} {
      error "$::stage: no capacitance scale for corner $corner"
    }
    set scale [dict get $::corner_cap_scale $corner]
    set scaled [file rootname $spef].$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $scaled
    puts "$::stage: parasitics of corner $corner read with capacitance times $scale"
  }
}

# Extract a saved database in a session of its own and write its SPEF. Extraction
# changes the wires of the database it runs on (the router's patches are dropped, and
# detailed routing then stops on wires it cannot read, DRT-1010), so a stage that
# routes after timing extracts in a child session.
proc extract_in_child {odb spef} {
  set script [file rootname $spef].extract.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "extract_parasitics -ext_model_file $::kit_platform/IHP_rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  file delete -force $spef
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "$::stage: the extraction of $odb wrote no $spef"
  }
  puts "$::stage: extracted $odb in a child session"
}
