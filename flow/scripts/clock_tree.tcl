# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock tree queries shared by the tree and reports
# ----------------------------------------------------------------------------

# The mean clock arrival helpers of the SDC give each register's latency at
# every corner, midway between early and late
source /opt/signoff/sdc.tcl

namespace eval tilemem {

  # Root clock gates, one for each branch
  variable branches {render save restore bank ctrl}

  # Centre of an instance in database units
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Worst setup and hold slack and total negative slack at each corner
  proc timing_lines {label} {
    set lines {}
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check side} {setup max hold min} {
        lappend lines [format "%-14s %-5s %-5s wns_ps %9.1f tns_ps %11.1f" $label $corner $check \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }
    foreach line $lines {
      puts $line
    }
    return $lines
  }

  # Latency in ps of a clock pin at a corner, midway between early and late
  proc pin_latency {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      return ""
    }
    # Brings arrivals up to date after netlist changes
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
      if {[dict exists $corners $corner]} {
        return [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    return ""
  }

  # Clock gates between a clock pin and its port, root first: a list of
  # instance names that starts with the port name
  proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [linsert $path 0 [[lindex $ports 0] getName]]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input ne "NULL"} {
        set path [linsert $path 0 [$inst getName]]
      } else {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    return [linsert $path 0 none]
  }

  # Branch and kind of a clock sink: {port branch kind}, where branch is the
  # root gate's branch or always_on, and kind is direct (no gate below the
  # root gate) or fine (behind a fine gate as well)
  proc sink_group {iterm} {
    variable branches
    set path [clock_path $iterm]
    set port [lindex $path 0]
    set gates [lrange $path 1 end]
    if {[lindex $gates end] eq [[$iterm getInst] getName]} {
      set gates [lrange $gates 0 end-1]
    }
    set branch always_on
    foreach candidate $branches {
      if {[string match "u_cg_$candidate.*" [lindex $gates 0]]} {
        set branch $candidate
        set gates [lrange $gates 1 end]
      }
    }
    set kind [expr {[llength $gates] ? "fine" : "direct"}]
    return [list $port $branch $kind]
  }

  # Latency statistics of the register clock pins and the macros' clock
  # offsets, as report lines
  proc clock_report {corners} {
    set block [ord::get_db_block]
    set groups [dict create]
    set macros {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $inst
        continue
      }
      if {![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      set group [sink_group $iterm]
      foreach corner $corners {
        set latency [pin_latency "[$inst getName]/CLK" $corner]
        if {$latency ne ""} {
          dict lappend groups [list $corner {*}$group] $latency
        }
      }
    }

    set lines {}
    lappend lines [format "%-6s %-8s %-10s %-7s %6s %8s %8s %8s %8s" \
      corner clock branch kind flops min_ps mean_ps max_ps spread_ps]
    foreach key [lsort [dict keys $groups]] {
      lassign $key corner port branch kind
      set values [lsort -real [dict get $groups $key]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-6s %-8s %-10s %-7s %6d %8.1f %8.1f %8.1f %8.1f" \
        $corner $port $branch $kind [llength $values] [lindex $values 0] $mean \
        [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }

    # Macro clock pins against the mean of their interface registers
    lappend lines ""
    lappend lines [format "%-6s %-22s %10s %12s %10s" corner macro clock_ps interface_ps offset_ps]
    foreach inst $macros {
      set registers [interface_registers $inst]
      foreach corner $corners {
        set clock_pin [pin_latency "[$inst getName]/clk" $corner]
        set values {}
        foreach register $registers {
          set latency [pin_latency "$register/CLK" $corner]
          if {$latency ne ""} {
            lappend values $latency
          }
        }
        if {$clock_pin eq "" || ![llength $values]} {
          lappend lines [format "%-6s %-22s %10s" $corner [$inst getName] "no clock"]
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-6s %-22s %10.1f %12.1f %10.1f" $corner [$inst getName] \
          $clock_pin $mean [expr {$mean - $clock_pin}]]
      }
    }
    return $lines
  }

  # Registers that drive a macro's inputs or take its outputs, through
  # combinational logic only
  proc interface_registers {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set cells {}
    if {[llength $inputs]} {
      set cells [get_fanin -to $inputs -flat -only_cells -startpoints_only]
    }
    if {[llength $outputs]} {
      lappend cells {*}[get_fanout -from $outputs -flat -only_cells -endpoints_only]
    }
    set registers {}
    foreach cell $cells {
      set candidate [sta::sta_to_db_inst $cell]
      if {[regexp {^(SDF|DFF)} [[$candidate getMaster] getName]]} {
        lappend registers [$candidate getName]
      }
    }
    return [lsort -unique $registers]
  }
}

namespace eval tilemem {

  # Clock cell output net: a gate's GCLK or a buffer's or inverter's Y
  proc clock_cell_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm GCLK] getNet]
    }
    if {[regexp {^(BUF|INV)} $master]} {
      return [[$inst findITerm Y] getNet]
    }
    return NULL
  }

  proc register_latencies {block} {
    set latencies [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set latency [pin_latency "[$inst getName]/CLK" slow]
        if {$latency ne ""} {
          dict set latencies [$inst getName] $latency
        }
      }
    }
    return $latencies
  }

  # Delay that all registers below a clock net can take; fills needs by net
  proc net_need {net target latencies needs_name} {
    upvar $needs_name needs
    set need 1e30
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $latencies $name]} {
        set need [expr {min($need, $target - [dict get $latencies $name])}]
        continue
      }
      set output [clock_cell_output $inst]
      if {$output ne "NULL"} {
        set need [expr {min($need, [net_need $output $target $latencies needs])}]
      }
    }
    dict set needs [$net getName] $need
    return $need
  }

  # Latency balancing. Padding from earlier rounds (cells named prefix_N,
  # clock_balance_N or clock_rebalance_N, and the tree builder's delaybuf_N)
  # is removed; then each clock cell's input is padded by the delay that
  # every register below it can take, against a target at the 99th
  # percentile of the register latencies at SS, or floor ps where that is
  # higher. Two rounds; the second corrects what the first's delay cells
  # were off by. estimate is the command that updates the parasitics after
  # each change.
  proc balance_latency {estimate prefix {floor 0.0}} {
    set block [ord::get_db_block]
    set balance_cell BUFx2_ASAP7_75t_R
    set balance_step 25.0

    set padding {}
    foreach inst [$block getInsts] {
      if {[regexp {^(delaybuf_|clock_balance_|clock_rebalance_)[0-9]+$} [$inst getName]]} {
        lappend padding [$inst getName]
      }
    }
    if {[llength $padding]} {
      remove_buffers {*}$padding
    }
    {*}$estimate

    set count 0
    for {set round 0} {$round < 2} {incr round} {
      set latencies [register_latencies $block]
      set values [lsort -real [dict values $latencies]]
      set percentile [lindex $values [expr {int(0.99 * [llength $values])}]]
      if {$round == 0} {
        set target [expr {max($percentile, $floor)}]
      }
      # What the floor adds above the percentile; gpu_clk's registers take it
      # all, and reg_clk's, an asynchronous clock, none
      set raise [expr {max($target - $percentile, 0.0)}]
      set added 0
      foreach port {gpu_clk reg_clk} {
        set needs [dict create]
        set root [[$block findBTerm $port] getNet]
        net_need $root $target $latencies needs

        # Each clock cell takes what its output net can take beyond the
        # padding already above it; bases holds that padding by net. The
        # trunk buffer is never padded: the macro clock taps hang on its
        # output, and its padding goes to the root gates and the always-on
        # buffer that it drives.
        set base [expr {max([dict get $needs [$root getName]], 0.0)}]
        if {$port eq "gpu_clk"} {
          set base [expr {max($base - $raise, 0.0)}]
        }
        set bases [dict create [$root getName] $base]
        set queue [list $root]
        while {[llength $queue]} {
          set net [lindex $queue 0]
          set queue [lrange $queue 1 end]
          set base [dict get $bases [$net getName]]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set output [clock_cell_output $inst]
            if {$output eq "NULL" || ![dict exists $needs [$output getName]]} {
              continue
            }
            lappend queue $output
            # A net with no register below it (a macro clock tap) needs nothing
            set need [dict get $needs [$output getName]]
            if {[$inst getName] eq "clock_trunk"} {
              dict set bases [$output getName] $base
              continue
            }
            dict set bases [$output getName] [expr {max($need, 0.0)}]
            if {$need >= 1e29} {
              continue
            }
            set cells [expr {int(($need - $base) / $balance_step)}]
            lassign [centre $inst] x y
            for {set index 0} {$index < $cells} {incr index} {
              set name "${prefix}_[incr count]"
              set delay [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] $name]
              set delay_net [odb::dbNet_create $block "${name}_net"]
              $delay_net setSigType CLOCK
              [$delay findITerm A] connect [$iterm getNet]
              [$delay findITerm Y] connect $delay_net
              $delay setLocation $x $y
              $delay setPlacementStatus PLACED
              $iterm disconnect
              $iterm connect $delay_net
              set iterm [$delay findITerm A]
              incr added
            }
          }
        }
      }
      puts [format "Latency balancing round %d: registers %.1f to %.1f ps at SS, target %.1f ps, %d delay cells" \
        $round [lindex $values 0] [lindex $values end] $target $added]
      if {$added == 0} {
        break
      }
      global_connect
      {*}$estimate
    }
  }
}
