# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# The chains are stitched by location after placement (scan_chains.tcl),
# before any clock tree exists, so neighbours in a chain often hang on
# different leaves and branches, and every such shift path needs hold
# buffers once the tree is built: in trial t12, 2,149 of the 4,608 hold
# buffers of the routed block drove a scan input. Here each chain keeps its
# flops, its ports and its clock, but within each stretch of scan_window
# flops of its location order the flops of one clock leaf (the net on
# their clock pins) follow one another: the leaves of a stretch in the
# order of their flops' mean position, the flops of a leaf in their
# location order. Every step of the chain stays within its stretch, so the
# chain still runs north and back south through its strip. A
# synchronizer's first stage stays right ahead of its second stage.
#
# Trial t13 grouped whole chains by leaf: half the hold repair at the clock
# tree stage, but the leaves of a strip overlap, the chains ran back and
# forth across them, and the long scan wires (QN, which also drives the
# logic) took 1,812 repair buffers. Trial t14, stretches of 48 flops on run
# r5's placement: hold endpoints at the clock tree stage 1,245 against
# 2,116, setup before repair unchanged (-1,008.4 ps TNS), 101 repair
# buffers against 83; at global route 119 hold buffers against 444 and
# 1.3% more wire; the scan flush passed on all 16 chains.
#
# The chains are traced in the netlist from the scan_in ports, so the
# result depends on the placed netlist only, and scan_chains.txt in the
# results folder is written again with the new order.

set block [ord::get_db_block]
set ::scan_window 48

# Flop whose SI pin the net reaches, directly or through buffers that the
# placement's repair added on long scan nets, or the port buffer of a scan
# output; the buffers passed are noted in scan_buffers
set ::scan_buffers [dict create]
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst]
      }
      if {[regexp {^scan_out_[0-9]+_buffer$} [$inst getName]]} {
        return [list out $inst]
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        dict set ::scan_buffers [$inst getName] $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set buffer [$block findInst "scan_in_${index}_buffer"]
  if {$buffer eq "NULL"} {
    error "scan reorder: no port buffer scan_in_${index}_buffer"
  }
  set head_net [[$buffer findITerm Y] getNet]
  set flops {}
  set net $head_net
  while {1} {
    set next [scan_successor $net]
    if {![llength $next]} {
      error "scan reorder: chain $index stops at net [$net getName]"
    }
    lassign $next kind inst
    if {$kind eq "out"} {
      set out_buffer $inst
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan reorder: chain $index does not end"
    }
  }
  lappend chains [list $index $head_net $out_buffer $flops]
  incr index
}
if {![llength $chains]} {
  error "scan reorder: no scan_in ports"
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# Scan chains: chain, clock, ports and length, then the flops from scan_in"
puts $record "# to scan_out, by netlist instance name. Each flop shifts the inverse of its"
puts $record "# predecessor (SDFH has only QN), so a chain of odd length inverts its input."
puts $record "# Reordered by clock leaf after the clock tree (scan_reorder.tcl)."

set moves_total 0
foreach chain $chains {
  lassign $chain index head_net out_buffer flops

  # Synchronizer first stages are taken out and put back ahead of their
  # second stage, which is their successor in the chain
  set first_stages [dict create]
  set members {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[string match *sync_stage1* [$flop getName]]} {
      set second [lindex $flops [expr {$position + 1}]]
      if {$second eq ""} {
        error "scan reorder: synchronizer [$flop getName] ends chain $index"
      }
      dict set first_stages $second $flop
      continue
    }
    lappend members [list $flop $position]
  }

  # Within each stretch of scan_window flops in location order, the leaves
  # in the order of their flops' mean position
  set leaves [dict create]
  foreach member $members {
    lassign $member flop position
    set window [expr {$position / $::scan_window}]
    dict lappend leaves [list $window [[[$flop findITerm CLK] getNet] getName]] $member
  }
  set order {}
  dict for {leaf list} $leaves {
    set sum 0
    foreach member $list {
      incr sum [lindex $member 1]
    }
    lappend order [list $leaf [expr {double($sum) / [llength $list]}] [lindex $leaf 0]]
  }
  set reordered {}
  foreach entry [lsort -integer -index 2 [lsort -real -index 1 $order]] {
    foreach member [dict get $leaves [lindex $entry 0]] {
      set flop [lindex $member 0]
      if {[dict exists $first_stages $flop]} {
        lappend reordered [dict get $first_stages $flop]
      }
      lappend reordered $flop
    }
  }
  if {[llength $reordered] != [llength $flops]} {
    error "scan reorder: chain $index has [llength $flops] flops, [llength $reordered] after reordering"
  }

  # Stitching again: each SI pin moves to its new predecessor's output
  set previous $head_net
  set moves 0
  foreach flop $reordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moves
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set input [$out_buffer findITerm A]
  if {[$input getNet] ne $previous} {
    $input disconnect
    $input connect $previous
  }
  incr moves_total $moves

  # Clock port of the chain, as scan_chains.tcl records it
  set clock [lindex [tilemem::clock_path [[lindex $reordered 0] findITerm CLK]] 0]
  puts $record [format "chain %d clock %s in %s out %s length %d" \
    $index $clock "scan_in\[$index\]" "scan_out\[$index\]" [llength $reordered]]
  foreach flop $reordered {
    puts $record [string map {\\ {}} [$flop getName]]
  }
  puts [format "Scan chain %2d  %-8s %5d flops, %5d leaf groups, %5d scan inputs moved" \
    $index $clock [llength $reordered] [dict size $leaves] $moves]
}
close $record

# Buffers of the old order that no longer drive anything
set removed 0
set again 1
while {$again} {
  set again 0
  dict for {name inst} $::scan_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset ::scan_buffers $name
    incr removed
    set again 1
  }
}
puts "Scan reorder: [llength $chains] chains, $moves_total scan inputs moved, $removed unloaded buffers removed"
