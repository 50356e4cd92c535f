# ---------------------------------------------------------------------------
# clock_paths.tcl : hand-built clock paths and shift group arrivals
# ---------------------------------------------------------------------------

# Sourced by the clock and final stages. The register tree is the tree
# builder's. The paths from the clock ports to the clock mux and to the
# engines' clock pins are built here, because each must meet one arrival
# target at two corners and the tree builder balances a clock only within
# itself.

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  return [pin_centre [[ord::get_db_block] findBTerm $name]]
}

proc route_length {route} {
  set length 0.0
  for {set i 0} {$i + 3 < [llength $route]} {incr i 2} {
    lassign [lrange $route $i [expr {$i + 3}]] x1 y1 x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# The point at a given distance along a route of straight legs
proc point_along {route distance} {
  for {set i 0} {$i + 3 < [llength $route]} {incr i 2} {
    lassign [lrange $route $i [expr {$i + 3}]] x1 y1 x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $leg || $i + 5 >= [llength $route]} {
      set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lrange $route end-1 end]
}

# ---------------------------------------------------------------------------
# Building
# ---------------------------------------------------------------------------

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A buffer at a point, snapped to the rows; legalized later.
proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row_height 0.270
  set site_width 0.054
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round(($y - 1.08) / $row_height) * $row_height + 1.08}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A new cell inside a placement region joins the region's group, since
# the region keeps all other cells out.
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Places for count stages along a route. The stages split it evenly and
# the last one drives its end; with to_end the last stands at the end.
proc spread_along {route count {to_end 0}} {
  set length [route_length $route]
  set steps [expr {$to_end ? max(1, $count - 1) : $count}]
  set points {}
  for {set stage 0} {$stage < $count} {incr stage} {
    lappend points [point_along $route [expr {$length * $stage / $steps}]]
  }
  return $points
}

# A chain of buffers, one at each point, from source_net to the given load
# pins. Returns the buffers in order. Nets never share a name with a cell,
# since a parasitics file could then take a node of the net for a pin.
proc build_chain {name source_net loads points master} {
  set net $source_net
  set chain {}
  set stage 0
  foreach point $points {
    lassign $point x y
    set inst [new_buffer ${name}_$stage $master $x $y]
    join_region $inst
    [$inst findITerm A] connect $net
    set net [new_net ${name}_${stage}_net]
    [$inst findITerm Y] connect $net
    lappend chain $inst
    incr stage
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $chain
}

# Repairs would buffer the long wires over the engines for their edges,
# which moves the arrivals that the balance sets, so the nets that the
# hand-built stages drive are kept as they are.
proc keep_path_nets {prefixes} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[regexp "^$prefix\\d*_\\d+\$" [$inst getName]]} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Engine insertion delays
# ---------------------------------------------------------------------------

# The engine's insertion table and its reading at a pin's transition are
# shared with the shift hold reports.
source flow/castres_rte/engine_insertion.tcl

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Rising arrival at a pin, midway between early and late, in ps from the
# clock's own rising edge.
proc arrival_at {pin clock scene} {
  set_scene $scene
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $edge}]
}

# Mean arrival over the rising-edge registers of a clock, as sign-off takes
# it: clock gates and macros are no registers of the tree.
proc register_mean {clock scene} {
  set sum 0.0
  set count 0
  set spread {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set time [arrival_at $pin $clock $scene]
    set sum [expr {$sum + $time}]
    incr count
    lappend spread $time
  }
  set spread [lsort -real $spread]
  return [list [expr {$sum / $count}] [lindex $spread 0] [lindex $spread end] $count]
}

# ---------------------------------------------------------------------------
# Tuning
# ---------------------------------------------------------------------------

# Buffers that may stand at a stage of a hand-built path, in the flavours
# of path_flavours (setup.tcl). The flavours differ in how much faster they
# get at FF, which lets a path meet its target at both corners.
set path_masters {}
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12f} {
  foreach flavour $path_flavours {
    lappend path_masters BUF${size}_ASAP7_75t_$flavour
  }
}

# Errors in ps of a set of checks, each a pin, its clock, its scene and
# the arrival it must have, given in ps or as another pin, clock and scene
# to match, and for an engine's clock pin the engine's insertion table,
# read at the pin's transition and added to its arrival: the largest, and
# the root of the summed squares that the search descends on.
proc check_errors {checks} {
  set worst 0.0
  set squares 0.0
  foreach check $checks {
    lassign $check pin clock scene target insertion
    if {[llength $target] == 3} {
      set target [arrival_at {*}$target]
    }
    set error [expr {[arrival_at $pin $clock $scene] - $target}]
    if {$insertion ne ""} {
      set error [expr {$error + [engine_insertion $insertion $pin $scene]}]
    }
    set worst [expr {max($worst, abs($error))}]
    set squares [expr {$squares + $error * $error}]
  }
  return [list [expr {sqrt($squares)}] $worst]
}

# Masters a stage may take: with same_footprint only the other flavour of
# its own size, so that routed wires still fit; else sizes within reach of
# its own, in both flavours.
proc stage_choices {inst same_footprint {reach 6}} {
  global path_masters
  set current [[$inst getMaster] getName]
  if {$same_footprint} {
    regsub {_[A-Z]+$} $current "" size
    return [lsearch -all -inline -glob $path_masters ${size}_*]
  }
  set index [lsearch -exact $path_masters $current]
  if {$index < 0} {
    return $path_masters
  }
  return [lrange $path_masters [expr {max(0, $index - $reach)}] [expr {$index + $reach + 1}]]
}

# A search over the stages' masters: single changes until none gains, then
# changes of two stages at once (with pairs), then single changes again.
# Returns the largest error left.
proc tune_path {stages checks {same_footprint 0} {pairs 1}} {
  lassign [check_errors $checks] best
  for {set round 0} {$round < 4} {incr round} {
    set start $best
    foreach inst $stages {
      set keep [[$inst getMaster] getName]
      foreach master [stage_choices $inst $same_footprint 100] {
        replace_cell [$inst getName] $master
        lassign [check_errors $checks] cost
        if {$cost < $best - 0.005} {
          set best $cost
          set keep $master
        }
      }
      replace_cell [$inst getName] $keep
    }
    if {$best > $start - 0.01 && $round > 0} {
      break
    }
    if {$same_footprint || !$pairs} {
      continue
    }
    for {set first 0} {$first < [llength $stages]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $stages]} {incr second} {
        set one [lindex $stages $first]
        set two [lindex $stages $second]
        set keep_one [[$one getMaster] getName]
        set keep_two [[$two getMaster] getName]
        foreach master_one [stage_choices $one 0 3] {
          replace_cell [$one getName] $master_one
          foreach master_two [stage_choices $two 0 3] {
            replace_cell [$two getName] $master_two
            lassign [check_errors $checks] cost
            if {$cost < $best - 0.005} {
              set best $cost
              set keep_one $master_one
              set keep_two $master_two
            }
          }
        }
        replace_cell [$one getName] $keep_one
        replace_cell [$two getName] $keep_two
      }
    }
  }
  return [lindex [check_errors $checks] 1]
}
