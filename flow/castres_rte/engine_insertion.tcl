# ---------------------------------------------------------------------------
# engine_insertion.tcl : the engine's insertion behind its clock pins
# ---------------------------------------------------------------------------

# Sourced by clock_paths.tcl (the top's clock stages) and by the shift hold
# reports.

# The engine's mean register arrival behind its clk and scan_clk pins, in
# ps, for each pin and corner at a set of input transitions at the pin:
# {pin {corner {{transition mean} ...}}}, in rising transition. Columns are
# found by the header's names.
proc read_insertion {file} {
  set found [dict create]
  set stream [open $file]
  set header [regexp -all -inline {\S+} [gets $stream]]
  set columns [lmap name {clock corner mean_ps transition_ps} {lsearch -exact $header $name}]
  if {-1 in $columns} {
    close $stream
    error "$file: header '$header' lacks clock, corner, mean_ps or transition_ps"
  }
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    lassign [lmap column $columns {lindex $words $column}] pin corner mean transition
    if {![string is double -strict $mean] || ![string is double -strict $transition]} {
      close $stream
      error "$file: cannot read '$line'"
    }
    set points [expr {[dict exists $found $pin $corner] ? [dict get $found $pin $corner] : {}}]
    dict set found $pin $corner [linsert $points end [list $transition $mean]]
  }
  close $stream
  foreach pin {clk scan_clk} {
    foreach corner {SS FF} {
      if {![dict exists $found $pin $corner] || [llength [dict get $found $pin $corner]] < 2} {
        error "$file gives no insertion table for $pin at $corner"
      }
      dict set found $pin $corner [lsort -real -index 0 [dict get $found $pin $corner]]
    }
  }
  return $found
}

# The insertion at a transition, by straight lines between the table's
# points and along its end segments beyond them.
proc insertion_at {table transition} {
  set last [expr {[llength $table] - 1}]
  for {set index 1} {$index < $last && [lindex $table $index 0] < $transition} {incr index} {}
  lassign [lindex $table [expr {$index - 1}]] t0 m0
  lassign [lindex $table $index] t1 m1
  return [expr {$m0 + ($m1 - $m0) * ($transition - $t0) / ($t1 - $t0)}]
}

# Rising transition at a pin, early and late, in ps; in a session of one
# scene, that scene's with no name given.
proc rising_slews {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_slews {*}$options -digits 4 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising transition at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# What flat timing reads behind an engine's clock pin less what the engine's
# view and table give here, in ps. Flat timing of the release 1.0 layouts
# (commit 8d09b14) put all four engines 0.6 to 0.7 ps earlier at SS than
# this table at each pin's transition did, and 0.0 to 0.2 ps at FF. The
# cause was not traced; a likely one is the view's pin capacitance (2.37 fF,
# the top of its range of 1.79 to 2.37), which would load the top's last
# stage more than the engine's own wire and buffer do in flat timing. A
# grade with engines of its own sets its figure in its settings first.
if {![info exists ::engine_correlation]} {
  set ::engine_correlation {SS -0.65 FF -0.10}
}

# The engine's insertion behind one of its clock pins in a scene. The
# early arrival inside it follows the early transition and the late the
# late one, and an arrival counts midway between the two.
proc engine_insertion {insertion pin scene {corner ""}} {
  if {$corner eq ""} {
    set corner [lindex [split $scene _] end]
  }
  set table [dict get $insertion [lindex [split [get_full_name $pin] /] end] $corner]
  lassign [rising_slews $pin $scene] early late
  return [expr {([insertion_at $table $early] + [insertion_at $table $late]) / 2.0
                + [dict get $::engine_correlation $corner]}]
}
