# ---------------------------------------------------------------------------
# reset_endpoints.tcl : endpoints timed from rst_n in one mode
# ---------------------------------------------------------------------------

# Environment: MODE, SDC, TOP_NETLIST, BLOCK_NETLIST, MACROS. One session a
# mode at SS, on the netlists alone: counting needs no parasitics. Run on a
# copy of the constraints without their rst_n exceptions, it counts every
# endpoint that case analysis leaves open to rst_n.

source flow/common/libraries.tcl

foreach file [cell_libraries SS {RVT LVT SLVT}] {
  read_liberty $file
}
foreach file [macro_libraries $::env(MACROS)] {
  read_liberty $file
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design castres_rte

set ::clock_tree_built 1
read_sdc $::env(SDC)

proc reset_endpoints {} {
  set ends [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_ports rst_n] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] [expr {[get_property $pin is_register_clock] ? "clock" : [get_property [$pin port] name]}]
    }
  }
  set kinds [dict create]
  dict for {name port} $ends {
    dict incr kinds $port
  }
  return [list [dict size $ends] $kinds]
}

lassign [reset_endpoints] timed kinds
puts [format "reset %-8s %6d endpoints timed from rst_n %s" $::env(MODE) $timed $kinds]
