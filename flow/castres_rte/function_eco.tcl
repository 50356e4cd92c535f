# ---------------------------------------------------------------------------
# function_eco.tcl : functional change patched into the routed top
# ---------------------------------------------------------------------------

# Environment: EDITS (the cone edits of scripts/eco/cone_patch.py) and
# ECO_DIR (the patched top's folder). The start is the base top's final
# database with its extracted wires; the base folder is only read.

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
load_top_scenes 6_final {SS FF} {
  read_spef $build_dir/6_final.spef
}
read_spef $build_dir/6_final.spef

set block [ord::get_db_block]
set db    [ord::get_db]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start"
  }
  return $inst
}

proc other_insts {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Paths through the changed points before the change
# ---------------------------------------------------------------------------

set edits {}
set stream [open $::env(EDITS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend edits [split [string trim $line] " "]
  }
}
close $stream

set points {}
foreach edit $edits {
  if {[lindex $edit 0] eq "sink"} {
    lappend points "[db_name [lindex $edit 1]]/[lindex $edit 2]"
  }
}

proc report_points {file points} {
  set digits {-digits 1 -format full_clock_expanded -fields {slew cap fanout}}
  report_checks -path_delay max -through [get_pins $points] {*}$digits > $file
  report_checks -path_delay min -through [get_pins $points] {*}$digits >> $file
  report_checks -path_delay max -to [get_pins $points] {*}$digits >> $file
  report_checks -path_delay min -to [get_pins $points] {*}$digits >> $file
}

report_points $eco_dir/7_function.before.rpt $points
report_scene_timing $eco_dir/7_function.before.timing.rpt

# ---------------------------------------------------------------------------
# Cone edits
# ---------------------------------------------------------------------------

global_route -start_incremental

set added  [dict create]
set loosed {}
set touched [dict create]

proc source_net {kind name pin} {
  global added block
  switch $kind {
    existing {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    new {
      set iterm [[dict get $added $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_$pin]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [db_name $name]] getNet]
    }
    default {
      error "no source of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "no net on $name/$pin"
  }
  return $net
}

foreach edit $edits {
  switch [lindex $edit 0] {
    cell {
      lassign $edit - name master
      dict set added $name [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    pin {
      lassign $edit - name pin kind from from_pin
      set net [source_net $kind $from $from_pin]
      [[dict get $added $name] findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    sink {
      lassign $edit - name pin kind from from_pin
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      set net [source_net $kind $from $from_pin]
      $iterm connect $net
      dict set touched [$net getName] $net
      lappend loosed $old
    }
  }
}

# Gates left without loads, back from each point's old net
set removed {}
while {[llength $loosed] > 0} {
  set net [lindex $loosed 0]
  set loosed [lrange $loosed 1 end]
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [$driver getITerms]] == 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend loosed $input
        dict set touched [$input getName] $input
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, and
# every start cell is locked while the new ones are legalized.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window     [expr {4 * [$block getDbUnitsPerMicron]}]
set new_insts  [dict values $added]
set pending    $new_insts
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach other [other_insts $inst] {
      if {[$other getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $pending]} {
    error "new cells with no placed neighbour: [lmap inst $waiting {$inst getName}]"
  }
  set pending $waiting
}

# The dead gates' sites come free first. Only where a new cell would land
# further than max_move from its start place are the fillers around that
# place taken out, and the cells are legalized again.
set max_move [expr {10 * [$block getDbUnitsPerMicron]}]
set targets [dict create]
foreach inst $new_insts {
  dict set targets [$inst getName] [$inst getLocation]
}

proc legalize_new {new_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [expr {!$failed}]
}

proc far_cells {new_insts targets max_move} {
  set far {}
  foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $max_move} {
      lappend far $inst
    }
  }
  return $far
}

set fillers_removed {}
set placed [legalize_new $new_insts]
set far [expr {$placed ? [far_cells $new_insts $targets $max_move] : $new_insts}]
if {[llength $far] > 0} {
  foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
  }
  foreach inst $far {
    lassign [dict get $targets [$inst getName]] x y
    set left   [expr {$x - $window}]
    set right  [expr {$x + $window}]
    set bottom [expr {$y - $row_height}]
    set top    [expr {$y + 2 * $row_height}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ni $filler_masters} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend fillers_removed [$other getName]
        odb::dbInst_destroy $other
      }
    }
  }
  if {![legalize_new $new_insts]} {
    error "the new cells found no legal place"
  }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_function.drc.rpt -verbose 1
puts "Router markers left: [router_markers $eco_dir/7_function.drc.rpt]"

filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $eco_dir/7_function.check.rpt

# ---------------------------------------------------------------------------
# Patched top
# ---------------------------------------------------------------------------

save_stage $eco_dir 7_function
file copy -force $eco_dir/7_function.def $eco_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $eco_dir/final.v

set summary [open $eco_dir/7_function.changes.txt w]
puts $summary "points [llength $points]"
foreach point $points {
  puts $summary "point $point"
}
dict for {name inst} $added {
  puts $summary "added $name [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $summary "removed $entry"
}
foreach name $fillers_removed {
  puts $summary "filler_removed $name"
}
dict for {name net} $touched {
  puts $summary "rerouted $name"
}
close $summary
puts "Cells added: [dict size $added], removed: [llength $removed], fillers removed: [llength $fillers_removed], nets routed again: [dict size $touched]"

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/7_function.spef
read_spef $eco_dir/7_function.spef
report_points $eco_dir/7_function.after.rpt $points
report_scene_timing $eco_dir/7_function.after.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/7_function.electrical.rpt
