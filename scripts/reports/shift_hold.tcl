# ---------------------------------------------------------------------------
# shift_hold.tcl : shift mode hold of one level at one corner
# ---------------------------------------------------------------------------

# Environment: LEVEL (engine, top or flat), CORNER (SS or FF), SDC,
# SHIFT_CLOCKS (in the order of their edges), STAGGER (ps between
# edges), REPORT, and the inputs of the level:
#   engine  ODB
#   top     ODB, SPEF, BLOCK_LEF, BLOCK_LIB, INSERTION
#   flat    TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEF, BLOCK_INSTANCES

source flow/common/libraries.tcl
source flow/common/arrivals.tcl

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set groups  $::env(SHIFT_CLOCKS)
set stagger $::env(STAGGER)

set flavours     {RVT LVT SLVT}
set block_master castres_engine

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

switch $level {
  engine {
    read_physical_views $flavours fakeregfile_64x64
    read_timing_views $corner $flavours fakeregfile_64x64
    read_db $::env(ODB)
    set_platform_wires
    proc read_parasitics {} {
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing -exact
    }
  }
  top {
    read_physical_views $flavours fakeram7_2048x39
    read_lef $::env(BLOCK_LEF)
    read_timing_views $corner $flavours fakeram7_2048x39
    read_liberty $::env(BLOCK_LIB)
    read_db $::env(ODB)
    proc read_parasitics {} {
      read_spef $::env(SPEF)
    }
  }
  flat {
    # The kit holds two SIMPLE RVT files at FF. Only the first of each
    # group is read, the one that the platform's flow reads.
    set seen {}
    foreach file [cell_libraries $corner {RVT LVT SLVT}] {
      regexp {asap7sc7p5t_([A-Z]+_[A-Z]+_[A-Z]+)_} [file tail $file] -> library_group
      if {[dict exists $seen $library_group]} {
        continue
      }
      dict set seen $library_group $file
      read_liberty $file
    }
    foreach file [macro_libraries {fakeram7_2048x39 fakeregfile_64x64}] {
      read_liberty $file
    }
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design castres_rte
    proc read_parasitics {} {
      read_spef $::env(TOP_SPEF)
      foreach instance $::env(BLOCK_INSTANCES) {
        read_spef -path $instance $::env(BLOCK_SPEF)
      }
    }
  }
  default {
    error "LEVEL must be engine, top or flat, not $level"
  }
}

# Port budgets measure the built trees, so the wires come before the
# constraints. They are read again afterwards because the constraints'
# loads are timed only from the next reading on.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
}
read_parasitics

# ---------------------------------------------------------------------------
# Path listing
# ---------------------------------------------------------------------------


proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# One line for a path end: slack, clocks, startpoint and endpoint.
proc path_line {path} {
  return [format "%9.1f  %-17s %-17s %s -> %s" [get_property $path slack] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc by_slack {paths} {
  return [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $paths]
}

proc ruled_title {stream title} {
  puts $stream ""
  puts $stream [string repeat - 75]
  puts $stream $title
  puts $stream [string repeat - 75]
  puts $stream ""
}

set results {}
proc judge {name passed detail} {
  lappend ::results [format "%-26s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

# Full hold paths as text
proc hold_paths {args} {
  with_output_to_variable text [list report_checks -path_delay min -format full_clock_expanded -digits 1 {*}$args]
  return [string trimright $text]
}

# ---------------------------------------------------------------------------
# Hold endpoints of each group
# ---------------------------------------------------------------------------

# Every endpoint's worst hold path, grouped by the clock that captures it.
# Removal checks on asynchronous pins count with their clock.
set all_paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set endpoints [dict create]
set worst [dict create]
foreach path $all_paths {
  set group [clock_name [get_property $path endpoint_clock]]
  if {$group ni $groups} {
    continue
  }
  dict set endpoints $group [get_full_name [get_property $path endpoint]] 1
  set slack [get_property $path slack]
  if {![dict exists $worst $group] || $slack < [get_property [dict get $worst $group] slack]} {
    dict set worst $group $path
  }
}

# ---------------------------------------------------------------------------
# Paths between groups
# ---------------------------------------------------------------------------

set crossings {}
foreach from $groups {
  foreach to $groups {
    if {$from eq $to} {
      continue
    }
    lappend crossings {*}[find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                            -group_path_count 10000000 -endpoint_path_count 1]
  }
}
set crossings [by_slack $crossings]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
}
set scan_inputs  [port_names scan_in*]
set scan_outputs [port_names scan_out*]

set port_paths {}
set portless {}
foreach port $scan_inputs {
  set found [by_slack [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1]]
  if {[llength $found]} {
    lappend port_paths [list $port [lindex $found 0]]
  } else {
    lappend portless $port
  }
}
foreach port $scan_outputs {
  set found [by_slack [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]]
  if {[llength $found]} {
    lappend port_paths [list $port [lindex $found 0]]
  } else {
    lappend portless $port
  }
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Each register clock pin counts midway between its early and late arrival,
# on the edge that clocks it (falling for DFFL and SDFL). Clock gates are
# no sinks. An engine read by its view shows only its clock pin, so its
# own mean insertion, read from the engine's table at the pin's transition,
# is added there.
if {$level eq "top"} {
  if {[info exists ::env(CASTRES_GRADE)] && $::env(CASTRES_GRADE) ne ""} {
    source flow/castres_rte/grade_$::env(CASTRES_GRADE).tcl
  }
  source flow/castres_rte/engine_insertion.tcl
  set insertion [read_insertion $::env(INSERTION)]
}
set block_insertions {}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
if {$level eq "top"} {
  foreach cell [get_cells -quiet -filter "ref_name == $block_master"] {
    foreach pin [get_pins -quiet [get_full_name $cell]/scan_clk] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set latencies [dict create]
foreach pin [dict values $sinks] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  if {$cell eq $block_master} {
    set kind block
  } elseif {[string match *fake* $cell]} {
    set kind macro
  } else {
    set kind flop
  }
  foreach entry [pin_arrivals $pin] {
    lassign $entry clock edge_time arrival
    if {$clock ni $groups} {
      continue
    }
    set latency [expr {$arrival - $edge_time}]
    if {$kind eq "block"} {
      set block_insertion [engine_insertion $insertion $pin "" $corner]
      lappend block_insertions $block_insertion
      set latency [expr {$latency + $block_insertion}]
    }
    dict lappend latencies $clock $kind $latency
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [format "%-14s %s" level $level]
puts $report [format "%-14s %s" corner $corner]
puts $report [format "%-14s %s" constraints $::env(SDC)]
switch $level {
  engine  { set inputs [list $::env(ODB)] }
  top     { set inputs [list $::env(ODB) $::env(SPEF) $::env(BLOCK_LEF) $::env(BLOCK_LIB)] }
  flat    { set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)] }
}
puts $report [format "%-14s %s" inputs [join $inputs " "]]

# Summary
set periods {}
set edges {}
foreach group $groups {
  set clock [get_clocks -quiet $group]
  if {[llength $clock]} {
    dict set edges $group [picoseconds [lindex [[lindex $clock 0] waveform] 0]]
    dict set periods $group [picoseconds [[lindex $clock 0] period]]
  }
}

ruled_title $report "Summary"
puts $report [format "%-18s %7s %10s %11s  %s" group edge_ps endpoints worst_ps "worst endpoint"]
foreach group $groups {
  set edge [expr {[dict exists $edges $group] ? [format %.0f [dict get $edges $group]] : "-"}]
  if {[dict exists $worst $group]} {
    set path [dict get $worst $group]
    set count [dict size [dict get $endpoints $group]]
    set slack [get_property $path slack]
    puts $report [format "%-18s %7s %10d %11.1f  %s" $group $edge $count $slack [get_full_name [get_property $path endpoint]]]
    judge "hold $group" [expr {$slack >= 0}] [format "%.1f ps over %d endpoints" $slack $count]
  } else {
    puts $report [format "%-18s %7s %10d %11s  %s" $group $edge 0 - -]
    judge "hold $group" 0 "no hold endpoint"
  }
}

if {[llength $crossings]} {
  set slack [get_property [lindex $crossings 0] slack]
  judge "hold between groups" [expr {$slack >= 0}] [format "%.1f ps over %d paths" $slack [llength $crossings]]
} else {
  judge "hold between groups" 1 "no path from one shift clock to another"
}

set port_slack {}
foreach entry $port_paths {
  lappend port_slack [get_property [lindex $entry 1] slack]
}
set port_count [expr {[llength $scan_inputs] + [llength $scan_outputs]}]
if {$port_count == 0} {
  judge "scan ports" 0 "no scan_in or scan_out port"
} elseif {[llength $portless]} {
  judge "scan ports" 0 "no hold path at [join $portless { }]"
} else {
  set least [tcl::mathfunc::min {*}$port_slack]
  judge "scan ports" [expr {$least >= 0}] [format "%.1f ps over %d ports" $least $port_count]
}

# Each group's edge one stagger after the one before, within one period
set misplaced {}
set previous ""
foreach group $groups {
  if {![dict exists $edges $group]} {
    lappend misplaced "$group missing"
    continue
  }
  if {$previous ne "" && [dict exists $edges $previous]} {
    set step [expr {[dict get $edges $group] - [dict get $edges $previous]}]
    if {abs($step - $stagger) > 0.5} {
      lappend misplaced [format "%s %.0f ps after %s" $group $step $previous]
    }
  }
  set previous $group
}
judge "edge stagger" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced ", "] : "edges $stagger ps apart in the order $groups"}]

puts $report ""
foreach line $results {
  puts $report $line
}

# Arrivals
ruled_title $report "Clock arrival of each group"
puts $report "Latency is the arrival at the register clock pins less the clock edge, ps."
if {$level eq "top"} {
  puts $report [format "An engine's clock pin counts with its mean register insertion at the pin's transition, %.1f to %.1f ps." \
                  [tcl::mathfunc::min {*}$block_insertions] [tcl::mathfunc::max {*}$block_insertions]]
}
puts $report ""
puts $report [format "%-18s %-6s %7s %8s %8s %8s %10s %8s" group kind pins mean_ps min_ps max_ps switch_ps gap_ps]
set switching {}
set rows {}
foreach group $groups {
  if {![dict exists $latencies $group]} {
    puts $report [format "%-18s %-6s %7d" $group - 0]
    continue
  }
  foreach kind {flop block macro} {
    set values {}
    foreach {found latency} [dict get $latencies $group] {
      if {$found eq $kind} {
        lappend values $latency
      }
    }
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set row [list $group $kind [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$kind ne "macro" && ![dict exists $switching $group]} {
      dict set switching $group [expr {[dict get $edges $group] + $mean}]
    }
    lappend rows $row
  }
}
foreach row $rows {
  lassign $row group kind count mean low high
  set at [expr {[dict exists $edges $group] ? [dict get $edges $group] + $mean : 0}]
  set gap -
  set index [lsearch $groups $group]
  set next [lindex $groups [expr {($index + 1) % [llength $groups]}]]
  if {$kind ne "macro" && [llength $groups] > 1 && [dict exists $switching $next]} {
    set following [dict get $switching $next]
    if {$index + 1 == [llength $groups]} {
      set following [expr {$following + [dict get $periods $group]}]
    }
    set gap [format %.1f [expr {$following - $at}]]
  }
  puts $report [format "%-18s %-6s %7d %8.1f %8.1f %8.1f %10.1f %8s" $group $kind $count $mean $low $high $at $gap]
}

# Crossings
ruled_title $report "Paths between groups"
if {[llength $crossings]} {
  puts $report [format "%9s  %-17s %-17s %s" slack_ps from to "startpoint -> endpoint"]
  foreach path $crossings {
    puts $report [path_line $path]
  }
  set shown {}
  foreach path $crossings {
    set pair [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    if {$pair in $shown} {
      continue
    }
    lappend shown $pair
    puts $report ""
    puts $report "Worst path from [lindex $pair 0] to [lindex $pair 1]:"
    puts $report [hold_paths -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]]]
  }
} else {
  puts $report "No path from one shift clock to another."
}

# Scan ports
ruled_title $report "Scan port paths"
puts $report [format "%-14s %9s  %-17s %-17s %s" port slack_ps from to "startpoint -> endpoint"]
foreach entry $port_paths {
  lassign $entry port path
  puts $report [format "%-14s %s" $port [path_line $path]]
}
foreach port $portless {
  puts $report [format "%-14s %9s  no hold path" $port -]
}
if {[llength $scan_inputs]} {
  puts $report ""
  puts $report [hold_paths -from [get_ports scan_in*] -group_path_count 1000 -endpoint_path_count 1]
}
if {[llength $scan_outputs]} {
  puts $report ""
  puts $report [hold_paths -to [get_ports scan_out*] -group_path_count 1000 -endpoint_path_count 1]
}

# Worst paths, all groups together and then each group
ruled_title $report "Worst paths"
set shift_paths {}
foreach path $all_paths {
  if {[clock_name [get_property $path endpoint_clock]] in $groups} {
    lappend shift_paths $path
  }
}
set shift_paths [lrange [by_slack $shift_paths] 0 9]
puts $report [format "%9s  %-17s %-17s %s" slack_ps from to "startpoint -> endpoint"]
foreach path $shift_paths {
  puts $report [path_line $path]
}
foreach path $shift_paths {
  puts $report ""
  puts $report [hold_paths -from [get_property $path startpoint] -to [get_property $path endpoint]]
}

foreach group $groups {
  ruled_title $report "Worst paths of $group"
  if {![dict exists $worst $group]} {
    puts $report "No hold endpoint."
    continue
  }
  puts $report [hold_paths -path_group $group -group_path_count 10 -endpoint_path_count 1]
}

set failed [llength [lsearch -all $results "* FAIL *"]]
puts $report ""
if {$failed} {
  puts $report "shift hold  FAIL  $failed of [llength $results] items"
} else {
  puts $report "shift hold  PASS  every group, crossing and scan port"
}
close $report
