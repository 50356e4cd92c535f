# ---------------------------------------------------------------------------
# arrivals.tcl : clock arrivals at register clock pins
# ---------------------------------------------------------------------------

# Sourced by the flat timing check and the shift hold reports.

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Each clock edge that reaches a register clock pin, as {clock edge_ps
# arrival_ps}: the arrival midway between early and late, on the transition
# that clocks the register (falling for DFFL and SDFL), and the time of the
# clock's own edge that makes it, so that a flop behind an inverter counts
# from its own edge. A clock that reaches the pin without a number (a
# constant, or no path on that transition) gives no entry.
proc pin_arrivals {pin} {
  set cell [get_property [get_property $pin instance] ref_name]
  set falling [regexp {^(DFFL|SDFL)} $cell]
  set found {}
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] \
            -> clock mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$falling} {
      set early $fall_early
      set late  $fall_late
    } else {
      set early $rise_early
      set late  $rise_late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [picoseconds [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
    lappend found [list $clock $edge_time [expr {($early + $late) / 2.0}]]
  }
  return $found
}
