# ----------------------------------------------------------------------------
# route_check_test.tcl  The ECO stage's route check on three route logs
# ----------------------------------------------------------------------------

# tclsh tests/eco/route_check_test.tcl, from the repository's root. The logs
# in tests/cases/eco are excerpts of the hold ECO stage's detailed route:
#   route_clean.log       run r1e, last iterations ending at 0 violations
#   route_violations.log  run c1e2, last iteration held at 49 violations
#   route_no_count.log    run r1e, an iteration cut before its count
# The check must pass the first and stop the stage on the other two.
# route_violations.rpt is an excerpt of trial e7's violation report (four
# violations, one of them against VDD): the second round of the ECO stage
# frees the wires of the nets that it names, each once.

source flow/scripts/route_check.tcl

proc read_log {name} {
  set channel [open tests/cases/eco/$name r]
  set text [read $channel]
  close $channel
  return $text
}

# Runs the stage's two steps on a log; returns pass or the error message
proc judge {name} {
  if {[catch {
    set violations [tilemem::route_violations [read_log $name]]
    tilemem::require_clean_route $violations tests/cases/eco/$name
  } message]} {
    return $message
  }
  return pass
}

set expected {
  route_clean.log      {^pass$}
  route_violations.log {^route_check: 49 routing violations}
  route_no_count.log   {^route_check: no violation count}
}
set failures 0
foreach {name pattern} $expected {
  set outcome [judge $name]
  if {[regexp $pattern $outcome]} {
    puts "route-check: $name: $outcome (expected)"
  } else {
    puts "route-check: $name: $outcome (expected $pattern)"
    incr failures
  }
}
# Nets of a violation report, and no report at all
set names [tilemem::violation_nets tests/cases/eco/route_violations.rpt]
set expected_names {VDD {bl_wr_data[99]} clknet_0_reg_clk net1015 net1785 net20554}
if {$names eq [lsort -unique $expected_names]} {
  puts "route-check: route_violations.rpt: [llength $names] nets (expected)"
} else {
  puts "route-check: route_violations.rpt: $names (expected [lsort -unique $expected_names])"
  incr failures
}
if {[catch {tilemem::violation_nets tests/cases/eco/no_such_report.rpt} message] && \
    [regexp {^route_check: no violation report} $message]} {
  puts "route-check: no_such_report.rpt: $message (expected)"
} else {
  puts "route-check: no_such_report.rpt: no error (expected one)"
  incr failures
}

if {$failures} {
  puts "ROUTE CHECK TEST FAIL"
  exit 1
}
puts "ROUTE CHECK TEST PASS"
