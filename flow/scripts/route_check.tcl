# ----------------------------------------------------------------------------
# route_check.tcl  Violation count of a detailed route, from its log text
# ----------------------------------------------------------------------------

# Used by eco_hold.tcl on the text that detailed_route writes, and by
# tests/eco/route_check_test.tcl on the logs in tests/cases/eco. Plain Tcl,
# so that the test runs in tclsh.

namespace eval tilemem {

  # Violation count of the router's last iteration in a log text; an error
  # where the text holds no count, since a route without one has not
  # finished an iteration
  proc route_violations {text} {
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
    if {![llength $counts]} {
      error "route_check: no violation count in the detailed_route log"
    }
    return [lindex $counts end]
  }

  # Names of the nets in a detailed route's violation report, each once
  # ('srcs: net:A net:B' lines; other sources are left out)
  proc violation_nets {report} {
    if {![file exists $report]} {
      error "route_check: no violation report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach line [split $text \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
    return [lsort -unique $names]
  }

  # An error unless the route ended with no violation
  proc require_clean_route {violations drc_report} {
    if {![string is integer -strict $violations] || $violations != 0} {
      error "route_check: $violations routing violations after the route ($drc_report)"
    }
  }
}
