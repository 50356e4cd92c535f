# ---------------------------------------------------------------------------
# balance.tcl : five shift groups to one mean register arrival
# ---------------------------------------------------------------------------

# Sourced once the tree and the hand-built paths stand, with the func and
# shift scenes at SS and FF loaded. Shift steps the five groups 1 ns apart
# in a 5 ns period, so any difference between their mean register arrivals
# takes a gap under 1 ns. The top's group is its registers behind the clock
# mux. An engine's is the arrival at its pin plus the engine's own mean
# insertion behind that pin, read at the pin's transition. The same target
# holds in func, where the top and the engines exchange data on clk.

set corners    {SS FF}
set insertion  [read_insertion $engine_insertion]
set engine_pin [dict create func clk shift scan_clk]

proc path_stages {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_feed|scan_feed|engine_clk_trunk|engine_clk_branch\d|engine_scan\d)_\d+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc stages_named {prefix} {
  set found {}
  foreach inst [path_stages] {
    if {[string match $prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc top_clock {mode} {
  return [expr {$mode eq "func" ? "clk" : "scan_clk_top"}]
}

proc engine_clock {mode lane} {
  return [expr {$mode eq "func" ? "clk" : "scan_clk_engine$lane"}]
}

proc mux_output {} {
  global clock_root
  return [get_pins $clock_root/Y]
}

# Mean arrival of each group, {mode corner group} to ps, with the top's
# earliest and latest register.
proc group_arrivals {} {
  global corners insertion engine_pin engine_master
  set found [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
      lassign [register_mean [top_clock $mode] ${mode}_$corner] mean early late count
      dict set found $mode $corner top $mean
      dict set found $mode $corner top_spread [list $early $late $count]
      foreach lane {0 1 2 3} {
        dict set found $mode $corner engine$lane [engine_group_arrival $mode $lane $corner]
      }
    }
  }
  return $found
}

proc report_group_arrivals {file} {
  global corners
  set arrivals [group_arrivals]
  set report [open $file w]
  puts $report "Mean register arrival of each shift group, ps"
  puts $report ""
  puts $report [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" mode corner top engine0 engine1 engine2 engine3 spread]
  foreach mode {func shift} {
    foreach corner $corners {
      set values [lmap group {top engine0 engine1 engine2 engine3} {dict get $arrivals $mode $corner $group}]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      puts $report [format "%-6s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner {*}$values $spread]
    }
  }
  puts $report ""
  puts $report "Shift gaps, mean to mean, ns (edges at 0, 1, 2, 3 and 4 ns)"
  puts $report ""
  puts $report [format "%-6s %9s %9s %9s %9s %9s %9s" corner top-e0 e0-e1 e1-e2 e2-e3 e3-top least]
  foreach corner $corners {
    set order [lmap group {top engine0 engine1 engine2 engine3} {dict get $arrivals shift $corner $group}]
    set gaps {}
    for {set index 0} {$index < 5} {incr index} {
      set from [lindex $order $index]
      set to   [lindex $order [expr {($index + 1) % 5}]]
      lappend gaps [expr {(1000.0 + $to - $from) / 1000.0}]
    }
    puts $report [format "%-6s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $corner {*}$gaps [tcl::mathfunc::min {*}$gaps]]
  }
  puts $report ""
  puts $report "Top registers, earliest and latest arrival, ps"
  puts $report ""
  foreach mode {func shift} {
    foreach corner $corners {
      lassign [dict get $arrivals $mode $corner top_spread] early late count
      puts $report [format "%-6s %-6s %9.1f %9.1f %9.1f  %d registers" $mode $corner $early $late [expr {$late - $early}] $count]
    }
  }
  close $report
  return $arrivals
}

# Checks that put each listed engine's group on the top's in one mode
proc engine_checks {arrivals mode lanes} {
  global corners insertion engine_pin
  set pin [dict get $engine_pin $mode]
  set checks {}
  foreach lane $lanes {
    foreach corner $corners {
      lappend checks [list [get_pins u_engine$lane/$pin] [engine_clock $mode $lane] ${mode}_$corner \
                        [dict get $arrivals $mode $corner top] $insertion]
    }
  }
  return $checks
}

# Target: the top's own arrival. The scan feed is tuned first, to give the
# mux output the same arrival in shift as the clk feed gives in func; then
# the engines' paths, to the top's arrival less their insertion.
# The first pass also tries changes of two stages at once; later passes
# mend what the first one's changes moved, one stage at a time.
proc balance_groups {file same_footprint {passes 2}} {
  unset -nocomplain ::feed_targets
  for {set pass 0} {$pass < $passes} {incr pass} {
    balance_pass $same_footprint [expr {$pass == 0}]
  }
  return [report_group_arrivals $file]
}

proc engine_group_arrival {mode lane corner} {
  global insertion engine_pin
  set pin [get_pins u_engine$lane/[dict get $engine_pin $mode]]
  return [expr {[arrival_at $pin [engine_clock $mode $lane] ${mode}_$corner] \
                + [engine_insertion $insertion $pin ${mode}_$corner]}]
}

proc balance_pass {same_footprint pairs} {
  global corners
  set arrivals [group_arrivals]

  # Feeds. Both are tuned together, to give the mux output the same
  # arrival in both modes; the clk feed's first stage shares the clk port
  # with the engine trunk and stays as built. The mux's two inputs differ,
  # so equal feeds alone would not do.
  set checks {}
  set before [dict create]
  foreach corner $corners {
    foreach mode {func shift} {
      set_mode $mode
      dict set before $mode $corner [arrival_at [mux_output] [top_clock $mode] ${mode}_$corner]
    }
    if {[info exists ::feed_targets]} {
      set target [dict get $::feed_targets $corner]
      lappend checks [list [mux_output] clk func_$corner $target]
      lappend checks [list [mux_output] scan_clk_top shift_$corner $target]
    } else {
      lappend checks [list [mux_output] scan_clk_top shift_$corner [list [mux_output] clk func_$corner]]
    }
  }
  set stages [concat [lrange [stages_named clk_feed] 1 end] [stages_named scan_feed]]
  set error [tune_path $stages $checks $same_footprint $pairs]
  puts [format "Balance: feeds within %.2f ps of each other" $error]
  foreach corner $corners {
    foreach mode {func shift} {
      set_mode $mode
      set moved [expr {[arrival_at [mux_output] [top_clock $mode] ${mode}_$corner] - [dict get $before $mode $corner]}]
      dict set arrivals $mode $corner top [expr {[dict get $arrivals $mode $corner top] + $moved}]
    }
  }

  # Engine clk trunk, then each branch. The trunk's first stage shares the
  # clk port with the clk feed, so it stays as built: its load would move
  # the top's own arrival.
  set_mode func
  set trunk [lrange [stages_named engine_clk_trunk] 1 end]
  set error [tune_path $trunk [engine_checks $arrivals func {0 1 2 3}] $same_footprint $pairs]
  puts [format "Balance: engine clk paths within %.2f ps" $error]
  foreach lane {0 1 2 3} {
    set error [tune_path [stages_named engine_clk_branch$lane] [engine_checks $arrivals func $lane] $same_footprint $pairs]
    puts [format "Balance: engine %d clk branch within %.2f ps" $lane $error]
  }

  # Engine scan clocks
  set_mode shift
  foreach lane {0 1 2 3} {
    set error [tune_path [stages_named engine_scan$lane] [engine_checks $arrivals shift $lane] $same_footprint $pairs]
    puts [format "Balance: engine %d scan clock within %.2f ps" $lane $error]
  }

  # Where the engines' paths could not follow the top at one corner, the
  # next pass moves the top's feeds by their mean miss, in both modes.
  set ::feed_targets [dict create]
  foreach corner $corners {
    set miss 0.0
    foreach mode {func shift} {
      foreach lane {0 1 2 3} {
        set miss [expr {$miss + [engine_group_arrival $mode $lane $corner] - [dict get $arrivals $mode $corner top]}]
      }
    }
    set miss [expr {$miss / 8}]
    set_mode func
    dict set ::feed_targets $corner [expr {[arrival_at [mux_output] clk func_$corner] + $miss}]
    puts [format "Balance: engines miss the top by %.2f ps at %s on average" $miss $corner]
  }
}

# ---------------------------------------------------------------------------
# Trim of the shift gaps
# ---------------------------------------------------------------------------

# The five shift edges stand 1 ns apart, so the gap from one group to the
# next is 1 ns plus the difference of their mean arrivals, and a gap is
# short by as much as the next group arrives before the one ahead of it.
# Matching each engine to the top one path at a time left up to 1.4 ps
# between neighbours, since a path's masters move it by different amounts
# at SS and FF. The shift-only stages (the scan feed, and each engine's
# scan clock path) set each group's arrival alone, so the trim lists for
# each group the arrivals at SS and FF that its own changes give: one
# stage to another master (with same_footprint, its other flavours only),
# or two or three stages each to another of its flavours. It then takes, for
# each listed arrival as a common aim, the nearest change of every group,
# then moves each group in turn to the change that widens the narrowest
# gap most, and keeps the set that gives the widest narrowest gap at SS
# and FF together. Aims more than drift ps from the top's mean arrival in
# func are passed over, so that shift keeps the func target. The top's
# mean moves with the clock mux's output, which only the scan feed
# changes here.

proc trim_groups {} {
  set groups [dict create top [stages_named scan_feed]]
  foreach lane {0 1 2 3} {
    dict set groups engine$lane [stages_named engine_scan$lane]
  }
  return $groups
}

# A group's mean arrival at each corner, {SS FF}
proc trim_point {group base} {
  global corners
  set point {}
  foreach corner $corners {
    if {$group eq "top"} {
      lassign [dict get $base $corner] top_mean mux_arrival
      lappend point [expr {$top_mean + [arrival_at [mux_output] scan_clk_top shift_$corner] - $mux_arrival}]
    } else {
      lappend point [engine_group_arrival shift [string index $group end] $corner]
    }
  }
  return $point
}

# Every change that the trim may make to a group's stages, each a list of
# {stage master}, the empty change first.
proc trim_changes {stages same_footprint} {
  set flips {}
  set changes [list {}]
  foreach inst $stages {
    set current [[$inst getMaster] getName]
    set flip [lsearch -all -inline -not -exact [stage_choices $inst 1] $current]
    if {[llength $flip]} {
      lappend flips [lmap master $flip {list $inst $master}]
    }
    foreach master [stage_choices $inst $same_footprint 3] {
      if {$master ne $current && $master ni $flip} {
        lappend changes [list [list $inst $master]]
      }
    }
  }
  # Each stage's flips are its other flavours, one or, with SLVT, two.
  set count [llength $flips]
  for {set one 0} {$one < $count} {incr one} {
    foreach first [lindex $flips $one] {
      lappend changes [list $first]
      for {set two [expr {$one + 1}]} {$two < $count} {incr two} {
        foreach second [lindex $flips $two] {
          lappend changes [list $first $second]
          for {set three [expr {$two + 1}]} {$three < $count} {incr three} {
            foreach third [lindex $flips $three] {
              lappend changes [list $first $second $third]
            }
          }
        }
      }
    }
  }
  return $changes
}

proc apply_changes {changes} {
  set undo {}
  foreach change $changes {
    lassign $change inst master
    set undo [linsert $undo 0 [list $inst [[$inst getMaster] getName]]]
    replace_cell [$inst getName] $master
  }
  return $undo
}

# The narrowest gap, ps, of five groups' points in the order of their edges
proc narrowest_gap {points} {
  set least 1e9
  foreach corner {0 1} {
    for {set index 0} {$index < 5} {incr index} {
      set here [lindex $points $index $corner]
      set next [lindex $points [expr {($index + 1) % 5}] $corner]
      set least [expr {min($least, 1000.0 + $next - $here)}]
    }
  }
  return $least
}

# Moves of two groups at once, where single moves stop because two of the
# narrowest gaps hold each other (at SS and FF, or on both sides of a
# group). Returns the picks, their points and the narrowest gap.
proc widen_in_pairs {options order picks points} {
  set gap [narrowest_gap $points]
  for {set pass 0} {$pass < 3} {incr pass} {
    set widened 0
    for {set one 0} {$one < 5} {incr one} {
      for {set two [expr {$one + 1}]} {$two < 5} {incr two} {
        foreach first [dict get $options [lindex $order $one]] {
          set partial [lreplace $points $one $one [lindex $first 1]]
          foreach second [dict get $options [lindex $order $two]] {
            set trial [lreplace $partial $two $two [lindex $second 1]]
            set trial_gap [narrowest_gap $trial]
            if {$trial_gap > $gap + 0.005} {
              set gap $trial_gap
              set points $trial
              lset picks $one [lindex $first 0]
              lset picks $two [lindex $second 0]
              set widened 1
            }
          }
        }
      }
    }
    if {!$widened} {
      break
    }
  }
  return [list $picks $points $gap]
}

proc trim_gaps {goal {rounds 3} {same_footprint 1} {drift 5.0}} {
  global corners
  set target {}
  foreach corner $corners {
    set_mode func
    lappend target [lindex [register_mean clk func_$corner] 0]
  }
  set_mode shift
  set base [dict create]
  foreach corner $corners {
    set top_mean [lindex [register_mean scan_clk_top shift_$corner] 0]
    dict set base $corner [list $top_mean [arrival_at [mux_output] scan_clk_top shift_$corner]]
  }
  puts [format "Trim: func target %.2f ps at SS, %.2f ps at FF" {*}$target]
  set groups [trim_groups]
  set order {top engine0 engine1 engine2 engine3}
  set best [narrowest_gap [lmap group $order {trim_point $group $base}]]
  puts [format "Trim: narrowest shift gap %.2f ps before" $best]
  for {set round 0} {$round < $rounds && $best < $goal} {incr round} {
    # Each group's changes and the points they give
    set options [dict create]
    foreach group $order {
      set listed {}
      foreach changes [trim_changes [dict get $groups $group] $same_footprint] {
        set undo [apply_changes $changes]
        lappend listed [list $changes [trim_point $group $base]]
        apply_changes $undo
      }
      dict set options $group $listed
    }
    # Each listed point as the common aim
    set chosen {}
    set chosen_gap $best
    foreach aim_group $order {
      foreach aim [dict get $options $aim_group] {
        lassign [lindex $aim 1] aim_ss aim_ff
        if {abs($aim_ss - [lindex $target 0]) > $drift || abs($aim_ff - [lindex $target 1]) > $drift} {
          continue
        }
        set picks {}
        set points {}
        foreach group $order {
          set nearest {}
          set distance 1e9
          foreach option [dict get $options $group] {
            lassign [lindex $option 1] ss ff
            set off [expr {max(abs($ss - $aim_ss), abs($ff - $aim_ff))}]
            if {$off < $distance} {
              set distance $off
              set nearest $option
            }
          }
          lappend picks [lindex $nearest 0]
          lappend points [lindex $nearest 1]
        }
        # Then each group in turn to the change that widens the narrowest
        # gap most, the others held
        set gap [narrowest_gap $points]
        for {set pass 0} {$pass < 3} {incr pass} {
          set widened 0
          for {set index 0} {$index < 5} {incr index} {
            foreach option [dict get $options [lindex $order $index]] {
              set trial [lreplace $points $index $index [lindex $option 1]]
              set trial_gap [narrowest_gap $trial]
              if {$trial_gap > $gap + 0.005} {
                set gap $trial_gap
                set points $trial
                lset picks $index [lindex $option 0]
                set widened 1
              }
            }
          }
          if {!$widened} {
            break
          }
        }
        if {$gap > $chosen_gap + 0.02} {
          set chosen_gap $gap
          set chosen $picks
          set chosen_points $points
        }
      }
    }
    # Then two groups at once, from the chosen set or from the present one
    if {![llength $chosen]} {
      set chosen_points [lmap group $order {lindex [dict get $options $group] 0 1}]
      set start [lrepeat 5 {}]
    } else {
      set start $chosen
    }
    lassign [widen_in_pairs $options $order $start $chosen_points] picks points gap
    if {$gap > $chosen_gap + 0.02} {
      set chosen_gap $gap
      set chosen $picks
    }
    if {![llength $chosen]} {
      break
    }
    foreach changes $chosen {
      apply_changes $changes
      foreach change $changes {
        lassign $change inst master
        puts [format "Trim: %s to %s" [$inst getName] $master]
      }
    }
    set best [narrowest_gap [lmap group $order {trim_point $group $base}]]
    puts [format "Trim: narrowest shift gap %.2f ps (%.2f ps foreseen)" $best $chosen_gap]
  }
  return $best
}

# The masters of the hand-built stages, and the changes since an earlier
# record, written one stage a line for a later session to apply.
proc stage_masters {} {
  set found [dict create]
  foreach inst [path_stages] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc write_stage_changes {before file} {
  set stream [open $file w]
  dict for {name master} [stage_masters] {
    if {$master ne [dict get $before $name]} {
      puts $stream "$name $master"
    }
  }
  close $stream
}

proc read_stage_changes {file} {
  set changes {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lappend changes {*}$line
  }
  close $stream
  return $changes
}
