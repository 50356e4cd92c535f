# ---------------------------------------------------------------------------
# port_hold.tcl : the worst hold path at each data port of the top
# ---------------------------------------------------------------------------

# Sourced by the top's hold step and by the flat timing check.

# For each input port the worst hold path from it, and for each output port
# the worst to it, in one scene (or in the session's only one), as
# {slack_ps port other_end}, worst first. Clock ports, and ports with no
# hold check in the scene (held by case analysis, or false for hold), give
# no row.
proc port_hold_paths {{scene ""}} {
  set options {}
  if {$scene ne ""} {
    set options [list -scenes $scene]
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set rows {}
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_sources} {
        continue
      }
      set worst ""
      foreach path [find_timing_paths {*}$options -path_delay min -$side $port \
                      -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        continue
      }
      set other [expr {$side eq "from" ? "endpoint" : "startpoint"}]
      lappend rows [list [get_property $worst slack] $name [get_full_name [get_property $worst $other]]]
    }
  }
  return [lsort -real -index 0 $rows]
}
