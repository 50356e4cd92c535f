# ---------------------------------------------------------------------------
# stages.tcl : loading and saving flow stages
# ---------------------------------------------------------------------------

# Each stage leaves a database for the next one and a DEF for the other
# tools, which can't read the database.
proc save_stage {folder name} {
  file mkdir $folder
  write_db  $folder/$name.odb
  write_def $folder/$name.def
}

proc load_stage {folder name} {
  read_db $folder/$name.odb
}

# Masters of one kind, found by name, as a list of instances.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Ports of the top block whose names match any of the patterns.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc report_stage_timing {folder name} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $folder/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $folder/$name.hold.rpt
  report_tns -digits 1 > $folder/$name.summary.rpt
  report_wns -digits 1 >> $folder/$name.summary.rpt
  report_worst_slack -max -digits 1 >> $folder/$name.summary.rpt
  report_worst_slack -min -digits 1 >> $folder/$name.summary.rpt
  report_design_area >> $folder/$name.summary.rpt
}

# Worst and total slack of each scene, setup and hold, in one table.
proc report_scene_timing {folder name} {
  set out [open $folder/$name.summary.rpt w]
  puts $out [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set row [list [$scene name]]
    foreach side {max min} {
      lappend row [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend row [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts $out [format "%-12s %10s %10s %10s %10s" {*}$row]
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $folder/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $folder/$name.hold.rpt
  report_design_area >> $folder/$name.summary.rpt
}

# Register insertion delay of each clock port at each corner: the mean that
# the top's tree must match, and the spread of the registers about it. Each
# register counts midway between its early and late arrival, as the port
# budgets take it; clock gates and the tables are left out. Given a
# transition, each row also names the clock pins' input transition it was
# taken at, and rows are added to the file.
proc report_insertion {file {transition ""}} {
  set table [expr {$transition ne ""}]
  set out [open $file [expr {$table ? "a" : "w"}]]
  if {!$table || [tell $out] == 0} {
    puts $out [string trimright [format "%-10s %-6s %-6s %9s %9s %9s %9s %13s" clock mode corner mean_ps min_ps max_ps spread_ps \
                                   [expr {$table ? "transition_ps" : ""}]]]
  }
  foreach {clock mode} {clk func scan_clk shift} {
    set_mode $mode
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      if {[sta::scene_mode_name [sta::find_scene $scene]] ne $mode} {
        continue
      }
      set times {}
      dict for {pin time} $pins {
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {![$master isBlock]} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set row [format "%-10s %-6s %-6s %9.2f %9.1f %9.1f %9.1f" $clock $mode [lindex [split $scene _] end] $mean $low $high [expr {$high - $low}]]
      if {$table} {
        append row [format " %13.1f" $transition]
      }
      puts $out $row
    }
  }
  close $out
}
