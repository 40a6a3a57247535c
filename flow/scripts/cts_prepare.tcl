# ----------------------------------------------------------------------------
# cts_prepare.tcl  Macro clock pins, fine gate split and tree settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts every macro of a clock net on a macro tree of its
# own, balanced apart from the registers. Each macro's clock pin is taken
# off its branch net here and tapped back onto that branch's tree by
# cts.tcl, earlier than the macro's interface registers. The branch is
# kept by its driving gate, since the tree builder renames nets.
set ::tilemem_macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock]} {
      set driver [$net getFirstOutput]
      dict set ::tilemem_macro_clocks [$inst getName] \
        [list [[$iterm getMTerm] getName] [[$driver getInst] getName] [[$driver getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if {[dict size $::tilemem_macro_clocks] == 0} {
  error "cts_prepare: no macro clock pin found"
}
dict for {name entry} $::tilemem_macro_clocks {
  lassign $entry pin_name driver_name driver_pin
  puts "Macro clock pin $name/$pin_name taken off the net of $driver_name/$driver_pin"
}

# ----------------------------------------------------------------------------
# Fine clock gates split by location
# ----------------------------------------------------------------------------

# A fine gate drives its registers directly, without a tree of its own. Each
# gate is split into copies on the same enable, one for each group of at
# most 16 registers within a box of 20 um on its longer side, placed at the
# group's centre. ICGx5 drives such a group (about 10 fF of clock pins and
# 12 fF of wire) at about 45 ps of slew at TT, inside the 60 ps clock-pin
# limit; groups of 24 on ICGx3 without a size limit reached 173 ps. The
# copies and the root gates are SLVT, like the tree's buffers (see Tree
# settings). The
# tree builder balances the copies as sinks of their branch and leaves their
# outputs alone. This takes the fine gates' own trees (two or three buffer
# levels, about 130 ps at SS) out of the insertion delay. The root gates
# stay as placed.
set group_size   16
set group_extent [expr {20 * [$block getDbUnitsPerMicron]}]
set gate_master  [$db findMaster ICGx5_ASAP7_75t_SL]

# Groups of at most limit points {iterm x y} within extent on the longer
# side, by halving along the longer side
proc split_groups {points limit extent} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ([llength $points] <= $limit && max($width, $height) <= $extent)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
                 [split_groups [lrange $sorted $half end] $limit $extent]]
}

set root_gates {}
foreach branch $tilemem::branches {
  foreach inst [$block getInsts] {
    if {[string match "u_cg_$branch.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend root_gates $inst
    }
  }
}

# The root gates were fixed at the clock centre at the floorplan. The
# larger master no longer fits their site, so they are released to the
# detailed placement below, which moves them by a few sites at most.
foreach gate $root_gates {
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
}

set fine_nets {}
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_gates} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[tilemem::centre [$iterm getInst]]]
    }
  }

  set number 0
  foreach group [split_groups $sinks $group_size $group_extent] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    if {$number == 0} {
      $gate swapMaster $gate_master
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$copy getName]_gclk"]
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend fine_nets [$net getName]
    incr number
  }
}
global_connect
detailed_placement
puts "Fine clock gates: $copies copies added, [llength $fine_nets] gate outputs drive their registers directly"

# The copies add their SE pins to the scan enable's nets, which the
# placement repair left sized for the original gates. The functional SDC
# holds scan_en and test_mode constant, which hides those nets from
# repair, so both are released for one repair of slew and capacitance.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# ----------------------------------------------------------------------------
# Branch trees
# ----------------------------------------------------------------------------

# Below each root gate the tree is built here, bottom up from the sinks'
# locations, and the tree builder leaves it alone. Run f01 let the tree
# builder do it: it clusters clock gates as macros (groups of 4 over up to
# 168 um) and stops its H-tree at 15 sinks, so one level-1 net of the bank
# branch drove 14 leaf buffers over 100 um: 34 ps of wire delay in its
# estimate and 105 ps (346 ps of slew) at global route.
#
# Leaves hold sinks of one kind within 25 um: at most 8 fine clock gates,
# or at most 32 registers (about 16 fF of clock pins and 10 fF of wire
# behind a BUFx16f). Registers and gates are not mixed on a leaf, so that
# the latency balancing in cts.tcl can pad a register leaf by the gate
# delay it lacks. Each level above groups the buffers of the level below,
# at most 8 within 60 um, then 6 within 120 um, then 4, until the root gate
# drives 4 or fewer. Every sink of a branch thus sits at the same depth, and
# every net is short or has few loads.
#
# Every level stays within one column of the floorplan, between the macro
# columns (the stage buffers and the two bank columns): in run c1 a leaf of
# 10 registers on both sides of a bank column was routed around the
# column's end, 33 ps of wire delay and 106 ps of slew at global route, and
# the save branch reached 403 ps there. Trial c4c kept the first level only
# within a column: a level-2 net of the bank branch then crossed the u_bank2
# column (111.6 um HPWL, 71 ps at global route). Run r8 kept the leaves and
# two levels within a column: a level-3 net of the save branch crossed the
# u_bank2 column (61 fF, 136 ps at SS at global route). Only the root
# gate's own net crosses columns. Each level from the third up leaves
# fewer buffers in every column that holds more than one, and the three
# macro columns make four floorplan columns, so the root gate ends with 4
# or fewer.
set leaf_limits  [dict create gate 8 register 32]
set leaf_extent  25
set level_limits {{8 60} {6 120} {4 1000}}
#
# From the second level up, a buffer whose group surrounds the root gate
# stands beside the root gate, not at the group's centre. At the centre,
# the upper buffers of the save branch in run c3 sent the clock of
# registers 15 um from the root gate through a level-3 buffer 56 um south
# of it and back: 172 um of wire on the way, and a level-3 net of 127 um
# HPWL that took 90 ps at global route against 47 ps in the tree
# builder's estimate, so the branch reached 390.8 ps at SS. Beside the root
# gate, the path to every group of the level runs outward only. A group
# that lies to one side of the root gate keeps its centre: trial c4 put
# such groups at the nearest point of their bounding box instead, and the
# bank branch's level-2 net from the clock centre crossed the u_rstage and
# u_bank2 columns, 111 ps at global route.
set anchor_level 2
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set dbu          [$block getDbUnitsPerMicron]

# Macro columns as merged x intervals of the macros' outlines
set ::macro_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_columns [list [$box xMin] [$box xMax]]
  }
}
set merged {}
foreach column [lsort -integer -index 0 $::macro_columns] {
  lassign $column x0 x1
  if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
  } else {
    lappend merged [list $x0 $x1]
  }
}
set ::macro_columns $merged

# Floorplan column of a point: the number of macro columns west of it
proc floorplan_column {x} {
  set column 0
  foreach interval $::macro_columns {
    if {[lindex $interval 1] <= $x} {
      incr column
    }
  }
  return $column
}

# Groups of points split by floorplan column first, then by halving
proc column_groups {points limit extent} {
  set columns [dict create]
  foreach point $points {
    dict lappend columns [floorplan_column [lindex $point 1]] $point
  }
  set groups {}
  dict for {column members} $columns {
    lappend groups {*}[split_groups $members $limit $extent]
  }
  return $groups
}

# One level: a buffer for each group of points {iterm x y}, driving the
# group; returns the buffers' inputs as points. The buffer stands at the
# group's centre, or at the anchor {x y} where one is given and lies within
# the group's bounding box.
proc tree_level {block master points limit extent prefix nets_name {anchor {}}} {
  upvar $nets_name nets
  set inputs {}
  set index 0
  foreach group [column_groups $points $limit $extent] {
    set name "${prefix}_$index"
    incr index
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    lassign $anchor anchor_x anchor_y
    if {[llength $anchor]} {
      set x [expr {min(max($anchor_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set y [expr {min(max($anchor_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    } else {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
    }
    set buffer [odb::dbInst_create $block $master $name]
    dict set ::tree_targets $name [list $x $y]
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $output
    }
    lappend nets [$output getName]
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The gpu_clk port drives one buffer at the clock centre, beside the root
# gates, and that buffer drives the five root gates and a second buffer for
# the registers and gates that no root gate clocks (the always-on sinks).
# The second buffer's tree is built below like a branch. Left to the tree
# builder, the port's net took a tree to the centre of all its sinks, root
# gates and always-on sinks together: in trial t2 it ran from the port at
# the west edge 60 um south to (49.6, 65.5) and back north, and the save
# root gate's clock pin came at about 100 ps at SS.
set port_net     [[$block findBTerm gpu_clk] getNet]
set trunk_x      [tcl::mathfunc::min {*}[lmap gate $root_gates {lindex [tilemem::centre $gate] 0}]]
set trunk_y      [lindex [tilemem::centre [lindex $root_gates 0]] 1]
set trunk        [odb::dbInst_create $block $trunk_master clock_trunk]
set trunk_net    [odb::dbNet_create $block clock_trunk_clk]
set always_on    [odb::dbInst_create $block $trunk_master clock_always_on]
set always_net   [odb::dbNet_create $block clock_always_on_clk]
$trunk_net setSigType CLOCK
$always_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  $iterm disconnect
  if {$inst in $root_gates} {
    $iterm connect $trunk_net
  } else {
    $iterm connect $always_net
  }
}
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
[$always_on findITerm A] connect $trunk_net
[$always_on findITerm Y] connect $always_net
foreach buffer [list $trunk $always_on] {
  $buffer setLocation [expr {$trunk_x - round(2.0 * $dbu)}] $trunk_y
  $buffer setPlacementStatus PLACED
}

set tree_nets [list [$port_net getName] [$trunk_net getName]]
set ::tree_targets [dict create]
foreach gate [concat $root_gates [list $always_on]] {
  set output [tilemem::clock_cell_output $gate]
  set sinks [dict create gate {} register {}]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
    dict lappend sinks $kind [list $iterm {*}[tilemem::centre [$iterm getInst]]]
  }
  set prefix "[string map {. _} [$gate getName]]_tree"
  set nets [list [$output getName]]
  set nodes {}
  dict for {kind points} $sinks {
    if {[llength $points]} {
      lappend nodes {*}[tree_level $block $trunk_master $points [dict get $leaf_limits $kind] \
        [expr {$leaf_extent * $dbu}] "${prefix}_leaf_$kind" nets]
    }
  }
  set level 1
  set depth 1
  while {[llength $nodes] > 4} {
    lassign [lindex $level_limits [expr {min($level, [llength $level_limits]) - 1}]] limit extent
    set anchor [expr {$level >= $anchor_level ? [tilemem::centre $gate] : {}}]
    set count [llength $nodes]
    set nodes [tree_level $block $trunk_master $nodes $limit [expr {$extent * $dbu}] "${prefix}_$level" nets $anchor]
    if {$level >= [llength $level_limits] && [llength $nodes] == $count} {
      error "cts_prepare: more than 4 floorplan columns hold tree buffers of [$gate getName]"
    }
    incr level
    incr depth
  }
  foreach node $nodes {
    [lindex $node 0] connect $output
  }
  lappend tree_nets {*}$nets
  puts [format "Branch tree of %s: %d registers and %d gates, %d buffers in %d levels" \
    [$gate getName] [llength [dict get $sinks register]] [llength [dict get $sinks gate]] \
    [expr {[llength $nets] - 1}] $depth]
}
global_connect
detailed_placement

# Distance from each tree buffer's chosen spot to where legalization put it
set largest 0.0
set moved 0
dict for {name target} $::tree_targets {
  lassign [tilemem::centre [$block findInst $name]] x y
  lassign $target target_x target_y
  set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
  if {$distance > 5.0} {
    incr moved
  }
}
puts [format "Tree buffers: %d of %d moved over 5 um by legalization, largest %.1f um" \
  $moved [dict size $::tree_targets] $largest]

# The root gates are fixed again at the clock centre. The tree builder moves
# a clock gate that is not fixed to the centre of the loads on its output
# net, and clones it where those loads lie far apart: in trial t1 it moved
# the root gates 30 to 60 um from the clock centre towards their branches'
# top buffers, its own tree from the port then took three levels to reach
# them, and the render root gate's clock pin came at 153 ps at SS. Trials
# c4c and c4d saw the same moves without their cause.
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# SLVT clock buffers. The same tree in RVT took about a quarter longer at
# SS than in LVT (650 against 520 ps before the fine gates were split), and
# the first LVT tree after the split reached 445 ps at SS, over the 350 ps
# insertion limit; SLVT is about 15% faster than LVT. The tree has a few
# hundred cells, so its leakage stays small against the idle budget. Sinks
# cluster by 40 within 60 um, which keeps the branch trees a level
# shallower.
set_cts_config \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 60 \
  -skip_nets [concat $fine_nets $tree_nets]
