# ----------------------------------------------------------------------------
# clock_paths.tcl  Clock paths of a branch's latest registers, cell by cell
# ----------------------------------------------------------------------------

# REPORT_STAGE names the database (4_cts, 5_1_grt or 6_final) and
# CLOCK_BRANCH the root gate's branch (render, save, restore, bank, ctrl).
# Writes reports/<stage>_clock_paths_<branch>.txt: the branch's register
# latencies at SS in 10 ps bins, then for the CLOCK_PATHS latest registers
# each cell from the clock port down, with its output latency at SS, the
# fan-out and HPWL of the net it drives and its place. Nothing is written
# back to the database.
source $::env(SCRIPTS_DIR)/load.tcl
set stage  $::env(REPORT_STAGE)
set branch $::env(CLOCK_BRANCH)
set count  $::env(CLOCK_PATHS)
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] clock_tree.tcl]

set_propagated_clock [all_clocks]
switch $stage {
  4_cts {
    estimate_parasitics -placement
    set source "placement estimates"
  }
  6_final {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set source "OpenRCX extraction"
  }
  default {
    estimate_parasitics -global_routing
    set source "global route estimates"
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Register latencies of the branch at SS
set latencies {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set group [tilemem::sink_group [$inst findITerm CLK]]
  if {[lindex $group 1] ne $branch} {
    continue
  }
  set latency [tilemem::pin_latency "[$inst getName]/CLK" slow]
  if {$latency ne ""} {
    lappend latencies [list $inst $latency [lindex $group 2]]
  }
}
if {![llength $latencies]} {
  error "clock_paths: no register of branch $branch"
}
set latencies [lsort -real -decreasing -index 1 $latencies]

set lines {}
lappend lines "stage $stage, parasitics from $source; branch $branch, [llength $latencies] registers"
lappend lines "" "register latency at SS, 10 ps bins"
set bins [dict create]
foreach entry $latencies {
  dict incr bins [expr {int([lindex $entry 1] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  lappend lines [format "  %3d to %3d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

# Clock path of each of the latest registers, port first
foreach entry [lrange $latencies 0 [expr {$count - 1}]] {
  lassign $entry inst latency kind
  lassign [tilemem::centre $inst] x y
  lappend lines "" [format "%s %.1f ps at SS (%s) at %.1f %.1f um" \
    [$inst getName] $latency $kind [microns $x] [microns $y]]
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [tilemem::centre [$iterm getInst]] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [tilemem::centre $cell] cell_x cell_y
    set output "[$cell getName]/[[$driver getMTerm] getName]"
    lappend path [format "  %-44s %-21s %7.1f ps  fan-out %3d  HPWL %6.1f um  at %6.1f %6.1f" \
      [$cell getName] [[$cell getMaster] getName] [tilemem::pin_latency $output slow] \
      [expr {[llength [$net getITerms]] - 1}] [microns $hpwl] [microns $cell_x] [microns $cell_y]]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lappend lines {*}[lreverse $path]
}

set report $::env(REPORTS_DIR)/${stage}_clock_paths_$branch.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "clock_paths: $report"
