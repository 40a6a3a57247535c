# ----------------------------------------------------------------------------
# check_timing.tcl  Boundary timing of the block or of its Liberty model
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Role "block": the final database with the corner's SPEF. Role "model":
# one instance of the Liberty model and abstract LEF in a wrapper. Both
# write the same table, which check_views.py compares.
set role    [required_value HANDOFF_CHECK_ROLE]
set corner  [required_value HANDOFF_CORNER]
set sdc     [required_file HANDOFF_SDC]
set output  [required_value HANDOFF_CHECK_TABLE]
set load_ff [required_value HANDOFF_CHECK_LOAD_FF]

set commands [sdc_commands $sdc]
set clocks   [port_clocks $commands]

# Clock name, period and port of each create_clock
set clock_periods [dict create]
set clock_ports   [dict create]
foreach command $commands {
  if {[regexp {^create_clock -name (\S+) -period (\S+)\s.*\[get_ports \{(\S+)\}\]$} $command -> name period port]} {
    dict set clock_periods $name $period
    dict set clock_ports $name $port
  }
}
if {![dict size $clock_periods]} {
  error "[file tail $sdc] creates no clock on a port"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "block"} {
  set spef [required_file HANDOFF_SPEF]
  read_corner_libraries $corner
  read_db [required_file HANDOFF_DATABASE]

  # The model is nominal and made without the clock ports' driving cell,
  # so the block is timed the same way: no port delays, loads, derates or
  # uncertainty from the SDC, and no driving cell on a clock port. The
  # model cannot hold a maximum delay from a port (that of the reset ports)
  # and times those ports against the clock instead; so does the block
  # here. Their hold exception stays, as it does in the model.
  set kept {}
  foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in {set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty}} {
      continue
    }
    set flat [regsub -all {\\\n\s*} $command " "]
    if {$name eq "set_max_delay" && [regexp {\-from (\[list( \[get_ports \{[^\}]+\}\])+\]|\[get_ports )} $flat]} {
      continue
    }
    if {$name eq "set_driving_cell" && [llength [command_ports $command]] == 1
        && [lindex [command_ports $command] 0] in [dict values $clock_ports]} {
      continue
    }
    lappend kept $command
  }
  set reference_sdc "$output.sdc"
  write_commands $reference_sdc $kept
  read_sdc $reference_sdc

  read_spef $spef
  require_annotation $spef
  set port_prefix ""
} elseif {$role eq "model"} {
  read_lef [required_file TECH_LEF]
  read_lef [required_file HANDOFF_LEF]
  # The model's own arcs serve the latest paths; its early copy, where one
  # is given, the earliest
  if {[info exists ::env(HANDOFF_EARLY_LIBERTY)]} {
    read_liberty -max [required_file HANDOFF_LIBERTY]
    read_liberty -min [required_file HANDOFF_EARLY_LIBERTY]
  } else {
    read_liberty [required_file HANDOFF_LIBERTY]
  }
  read_verilog [required_file HANDOFF_WRAPPER]
  link_design tilemem_wrapper

  set instances [get_cells -filter "ref_name == tilemem" *]
  if {[llength $instances] != 1} {
    error "the wrapper holds [llength $instances] instances of tilemem"
  }
  foreach {name period} $clock_periods {
    create_clock -name $name -period $period [get_ports [dict get $clock_ports $name]]
  }
} else {
  error "HANDOFF_CHECK_ROLE must be block or model, not $role"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

# Every port is timed against its own clock at zero delay, with the
# hand-off load on the outputs. Setup and hold at an input and the
# clock-to-output at an output then follow from the port's slack.
foreach {port clock} $clocks {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $object
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $object
    set_load $load_ff $object
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# One line per port and figure, in ps: setup and hold of an input,
# latest and earliest clock-to-output of an output. A port that no path
# reaches is written as "none".
proc figure {slack offset sign} {
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f [expr {$offset + $sign * $slack}]]
}

set channel [open $output w]
puts $channel "# $role $corner"
foreach {port clock} $clocks {
  set object [get_ports $port]
  set period [dict get $clock_periods $clock]
  set late   [get_property $object slack_max]
  set early  [get_property $object slack_min]

  # An unread input reaches no register; the timer still gives it a slack
  if {$role eq "block" && [get_property $object direction] eq "input" && ![load_count $port]} {
    set late ""
    set early ""
  }
  if {[get_property $object direction] eq "input"} {
    puts $channel "$port\t$clock\tsetup\t[figure $late $period -1]"
    puts $channel "$port\t$clock\thold\t[figure $early 0 -1]"
  } else {
    puts $channel "$port\t$clock\tclock_to_output_max\t[figure $late $period -1]"
    puts $channel "$port\t$clock\tclock_to_output_min\t[figure $early 0 1]"
    foreach edge {rise fall} {
      set late_edge  [get_property $object slack_max_$edge]
      set early_edge [get_property $object slack_min_$edge]
      puts $channel "$port\t$clock\tclock_to_output_max_$edge\t[figure $late_edge $period -1]"
      puts $channel "$port\t$clock\tclock_to_output_min_$edge\t[figure $early_edge 0 1]"
    }
  }
}

# Clock insertion delay of the block, latest and earliest, rising edge;
# the model carries it as its clock tree path arcs, which check_views.py
# reads from the Liberty
if {$role eq "block"} {
  sta::redirect_string_begin
  report_clock_latency
  set latency_report [sta::redirect_string_end]
  set clock ""
  set edge ""
  set insertion [dict create]
  foreach line [split $latency_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edge ""
      continue
    }
    regexp {^(rise|fall) -> } $line -> edge
    if {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> earliest latest]} {
      dict set insertion $clock [list $latest $earliest]
    }
  }
  foreach {name period} $clock_periods {
    if {![dict exists $insertion $name]} {
      error "report_clock_latency gives no rising latency for $name"
    }
    lassign [dict get $insertion $name] latest earliest
    puts $channel "[dict get $clock_ports $name]\t$name\tinsertion_max\t[format %.2f $latest]"
    puts $channel "[dict get $clock_ports $name]\t$name\tinsertion_min\t[format %.2f $earliest]"
  }
}
close $channel
puts "check_timing: $role $corner: [dict size $clocks] ports in [file tail $output]"

# ----------------------------------------------------------------------------
# Output characterization
# ----------------------------------------------------------------------------

# With HANDOFF_OUTPUT_LOADS (fF), the block's latest clock-to-output of
# every output, rise and fall apart, at each of those loads in turn, into
# HANDOFF_OUTPUT_TABLE; output_arcs.py builds the model's output tables
# from it. Figures are named clock_to_output_max_EDGE@LOAD.
if {$role eq "block" && [info exists ::env(HANDOFF_OUTPUT_LOADS)]} {
  set output_table [required_value HANDOFF_OUTPUT_TABLE]
  set outputs {}
  foreach {port clock} $clocks {
    if {[get_property [get_ports $port] direction] eq "output"} {
      lappend outputs $port $clock
    }
  }
  set channel [open $output_table w]
  puts $channel "# block $corner: latest clock-to-output at each load"
  foreach load $::env(HANDOFF_OUTPUT_LOADS) {
    foreach {port clock} $outputs {
      set_load $load [get_ports $port]
    }
    # A load changed after the design was timed is timed wrongly until
    # the SPEF is read again (on run r5's bl_rsp_data[375] at FF: 346.1 ps
    # at 20 fF, below its 349.1 ps at 5 fF; 375.8 ps once read again)
    read_spef $spef
    foreach {port clock} $outputs {
      set object [get_ports $port]
      set period [dict get $clock_periods $clock]
      foreach edge {rise fall} {
        set late_edge [get_property $object slack_max_$edge]
        puts $channel "$port\t$clock\tclock_to_output_max_$edge@$load\t[figure $late_edge $period -1]"
      }
    }
  }
  close $channel
  puts "check_timing: block $corner: [expr {[llength $outputs] / 2}] outputs at\
    [llength $::env(HANDOFF_OUTPUT_LOADS)] loads in [file tail $output_table]"
}
