# ----------------------------------------------------------------------------
# cts.tcl  Macro clock taps, constraints on the tree and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer placed at x y (database units) from a net to a new net
proc add_buffer {block master_name name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# The tree builder pads whole subtrees to the estimate of the deepest one;
# its padding is removed, and the branches are balanced by
# tilemem::balance_latency (clock_tree.tcl) on placement estimates. The
# target is the 99th percentile of the register latencies, but 300 ps at SS
# at least: the macro clock taps below reach the farthest macros at about
# 180 ps, and their interface registers must come 100 ps later, with a
# delay cell's step (25 ps) of room, since a target less than one step
# above the percentile adds nothing (trial t9: 280 ps against 264.6 ps). A
# target raised above the percentile is taken up by delay cells ahead of
# the root gates, a few cells in all; the 350 ps insertion limit leaves
# room for it.
set register_latency_floor 300.0
tilemem::balance_latency {estimate_parasitics -placement} clock_balance $register_latency_floor

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# Each macro's clock pin is tapped about 100 ps (SS) ahead of the mean
# latency of its interface registers, so the macros' 50 ps hold still holds
# at FF, where the offset shrinks to about 55 ps. The branch's own nets are
# too late for that: in trial t3 the bank root gate's output came at 89 ps
# at SS, a buffer beside it at 118 ps, and the 155 um wire from there to
# u_bank1's pin took another 103 ps, 34 ps of offset. So each macro takes a
# copy of its branch's root gate at the clock centre, on the trunk, with
# the same enable, so the macro is gated with its branch; the copy drives a
# chain of buffers about every 60 um towards the macro pin, the last one
# outside the halo beside the pin. Delay cells ahead of the copy's clock pin
# make up the rest of the target; each drives only the next cell's input.
# In trial t8 a buffer beside the copy cost 19 ps, and each 50 um segment of
# the chain about 30 ps at SS, so the farthest macros (about 155 um from the
# clock centre) are clocked at about 180 ps. The registers' latency target
# is held at 300 ps at least for that (see Latency balancing).
set macro_offset  100.0
set tolerance     10.0
set chain_cell    BUFx16f_ASAP7_75t_SL
set delay_cell    BUFx2_ASAP7_75t_R
set chain_spacing 60.0

# One delay cell driving a buffer beside it, in ps at SS (trial t4: 27 to
# 28 ps)
set delay_step  27.0

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Targets and chains for all macros from one timing state, then delay cells
# in rounds, so each round needs one timing update only
set dbu [$block getDbUnitsPerMicron]

# Target latency of each macro from its interface registers
set interfaces [dict create]
dict for {name entry} $::tilemem_macro_clocks {
  set latencies {}
  foreach register [tilemem::interface_registers [$block findInst $name]] {
    set latency [tilemem::pin_latency "$register/CLK" slow]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "macro clock tap: no interface register latency for $name"
  }
  dict set interfaces $name [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set taps [dict create]
dict for {name entry} $::tilemem_macro_clocks {
  lassign $entry pin_name driver_name driver_pin
  set gate  [$block findInst $driver_name]
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  set interface [dict get $interfaces $name]
  set target [expr {$interface - $macro_offset}]

  # Copy of the root gate beside it, on the same enable and scan enable
  # nets, clocked from the trunk ahead of the root gate's balancing delay
  # cells
  set tap_name "[string map {. _ \\ {}} $name]_clock_tap"
  lassign [tilemem::centre $gate] gate_x gate_y
  set copy [odb::dbInst_create $block [$gate getMaster] "${tap_name}_gate"]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clock_net [[$gate findITerm CLK] getNet]
  while {[regexp {^clock_balance_[0-9]+$} [[[$clock_net getFirstOutput] getInst] getName]]} {
    set clock_net [[[[$clock_net getFirstOutput] getInst] findITerm A] getNet]
  }
  [$copy findITerm CLK] connect $clock_net
  set copy_net [odb::dbNet_create $block "${tap_name}_gate_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  $copy setLocation $gate_x $gate_y
  $copy setPlacementStatus PLACED

  # Chain end outside the halo, on the side the pin faces
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set outline [$inst getBBox]
  set step [expr {round(2.0 * $dbu)}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set end_x [expr {[$outline xMin] - $step}]
  } else {
    set end_x [expr {[$outline xMax] + $step}]
  }
  set end_y $pin_y

  # Buffers evenly along the path, first in x, then in y
  set dx [expr {$end_x - $gate_x}]
  set dy [expr {$end_y - $gate_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / ($chain_spacing * $dbu))))}]
  set net $copy_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= abs($dx)} {
      set x [expr {round($gate_x + ($dx < 0 ? -$along : $along))}]
      set y $gate_y
    } else {
      set x $end_x
      set y [expr {round($gate_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
    }
    set net [add_buffer $block $chain_cell "${tap_name}_$index" $net $x $y]
  }
  $iterm connect $net
  dict set taps $name [list $pin_name $target $interface $tap_name $count]
}
estimate_parasitics -placement

# Delay cells ahead of each copy until its pin reaches the target
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {name tap} $taps {
    lassign $tap pin_name target interface tap_name
    set copy [$block findInst "${tap_name}_gate"]
    lassign [tilemem::centre $copy] x y
    set latency [tilemem::pin_latency "$name/$pin_name" slow]
    set cells [expr {round(($target - $latency) / $delay_step)}]
    if {$latency >= $target - $tolerance || $cells < 1} {
      continue
    }
    set head [$copy findITerm CLK]
    for {set index 0} {$index < $cells} {incr index} {
      set delay_name "${tap_name}_delay[incr delay_count]"
      set delay_net [add_buffer $block $delay_cell $delay_name [$head getNet] $x $y]
      $head disconnect
      $head connect $delay_net
      set head [[$block findInst $delay_name] findITerm A]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

dict for {name tap} $taps {
  lassign $tap pin_name target interface tap_name count
  puts [format "Macro clock %-22s %d chain buffers, target %6.1f ps, tapped at %6.1f ps (interface %6.1f)" \
    $name $count $target [tilemem::pin_latency "$name/$pin_name" slow] $interface]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# Supply pins of the new cells
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Clocks propagate, and port delays count from the register nearest the
# mean clock arrival. Read once: the SDC's reference pins may not be
# deleted again in this session.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
estimate_parasitics -placement

tilemem::timing_lines before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup to the stage margin of the technology set-up
set margin 0
if {[env_var_exists_and_non_empty TILEMEM_MARGINS]} {
  source $::env(TILEMEM_MARGINS)
  set margin $setup_margin(cts)
}
puts "Clock tree repair: setup margin $margin ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
repair_timing -setup -setup_margin $margin -repair_tns $::env(TNS_END_PERCENT) -verbose

# Hold at both corners. Shift paths (QN to SI, scan_en to SE) are timed with
# the functional clocks once scan_en is released, and a hold check does not
# depend on the period, so one repair covers both modes.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Scan enable and test mode reach the SE pins of every fine gate copy and
# every scan flop. The functional SDC holds both constant, which hides
# their nets from repair; they are released for one repair of slew and
# capacitance with 30% margin, since run f01 lost up to 0.22 ns of slew on
# them between these estimates and extraction.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

tilemem::timing_lines after_repair
