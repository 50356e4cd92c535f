# ---------------------------------------------------------------------------
# engine_clock_pins.tcl : the net that drives each engine's scan clock pin,
# in the top with the engines' views or flat across the hierarchy
# ---------------------------------------------------------------------------

# Environment: LEVEL (top or flat), CORNER (SS or FF). Reads the final top
# database and its parasitics (top), or the netlists and parasitics that the
# flat timing check exports (flat), with the shift constraints, and prints
# for each engine the driving stage's arrival and transition, the arrival
# and transition at the engine's pin (top), and the net's pin and wire
# capacitance. Written to trace the difference between the top's engine
# insertion and flat timing; run from the project's root.

source flow/common/libraries.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set flavours {RVT LVT SLVT}
set export build/signoff_own/export

if {$level eq "top"} {
  read_physical_views $flavours fakeram7_2048x39
  read_lef build/castres_engine/views/castres_engine.lef
  read_timing_views $corner $flavours fakeram7_2048x39
  read_liberty build/castres_engine/views/castres_engine_$corner.lib
  read_db build/castres_rte/6_final.odb
  proc read_parasitics {} {
    read_spef build/castres_rte/6_final.spef
  }
} else {
  # One view of each library group, as flat timing reads them
  set seen {}
  foreach file [cell_libraries $corner {RVT LVT SLVT}] {
    regexp {asap7sc7p5t_([A-Z]+_[A-Z]+_[A-Z]+)_} [file tail $file] -> group
    if {![dict exists $seen $group]} {
      dict set seen $group 1
      read_liberty $file
    }
  }
  foreach file [macro_libraries {fakeram7_2048x39 fakeregfile_64x64}] {
    read_liberty $file
  }
  read_verilog $export/castres_engine.v
  read_verilog $export/castres_rte.v
  link_design castres_rte
  proc read_parasitics {} {
    read_spef $::export/castres_rte.spef
    foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
      read_spef -path $instance $::export/castres_engine.spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/castres_rte/shift.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Rising arrival (early:late) and transition (early:late) of a clock at a pin
proc rising {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  with_output_to_variable text {report_slews -digits 3 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> slew_early slew_late]} {
    error "no rising transition at [get_full_name $pin]"
  }
  return "arrival $early:$late transition $slew_early:$slew_late"
}

foreach lane {0 1 2 3} {
  set clock  scan_clk_engine$lane
  set driver [get_pins engine_scan${lane}_5/Y]
  set net    [get_nets -of_objects $driver]
  set line   "engine $lane $level $corner driver [get_full_name $driver] [rising $driver $clock]"
  if {$level eq "top"} {
    append line " | pin [rising [get_pins u_engine$lane/scan_clk] $clock]"
  }
  with_output_to_variable text {report_net -digits 3 [get_full_name $net]}
  regexp {Pin capacitance: *([0-9.]+)} $text -> pin_cap
  regexp {Wire capacitance: *([0-9.]+)} $text -> wire_cap
  puts "$line | net pin capacitance $pin_cap wire capacitance $wire_cap"
}
