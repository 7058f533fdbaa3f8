# Reading the detailed router's violation report

# Read a router report into its violation count and the nets it names. A line of any
# other kind stops the stage.
proc drt_report_nets {report} {
  set violations 0
  set nets {}
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    switch -glob -- $line {
      "" - "bbox*" - "comment:*" {}
      "violation type:*" {
        incr violations
      }
      "srcs:*" {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          lappend nets $name
        }
      }
      default {
        error "$::stage: unparsed line '$line' in $report"
      }
    }
  }
  return [list $violations [lsort -unique $nets]]
}
