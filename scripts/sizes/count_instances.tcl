# ---------------------------------------------------------------------------
# count_instances.tcl : instances of one level by kind
# ---------------------------------------------------------------------------

# Environment: DESIGN, and either DEF (a layout) or NETLIST (a synthesized
# netlist); MACROS (masters with a platform LEF), BLOCK_LEFS, BLOCK_LIBS,
# REPORT.

source flow/common/libraries.tcl

set flavours {RVT LVT SLVT}
set design   $::env(DESIGN)
set report   $::env(REPORT)

proc stop {message} {
  puts stderr "count_instances: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Views and design
# ---------------------------------------------------------------------------

read_physical_views $flavours $::env(MACROS)
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_timing_views SS $flavours $::env(MACROS)
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# The header's count is kept, so that a DEF whose list was cut or padded
# shows against what the reader found.
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set source $::env(DEF)
  if {![file readable $source]} {
    stop "cannot read $source"
  }
  set declared ""
  set stream [open $source]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      break
    }
  }
  close $stream
  if {$declared eq ""} {
    stop "$source has no COMPONENTS section"
  }
  read_def $source
} else {
  set source $::env(NETLIST)
  if {![file readable $source]} {
    stop "cannot read $source"
  }
  set declared ""
  read_verilog $source
  link_design $design
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  stop "$source does not hold $design"
}

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

# The cell's LEF class sorts out taps, fill and decap (both spacers), tie
# cells and macros. Its Liberty tells buffers, inverters, clock gates and
# flops among the rest.
set kinds {instances unplaced taps fill ties logic buffers inverters hold_buffers flops clock_gates macros}
foreach kind $kinds {
  set count($kind) 0
}
set macro_masters [dict create]
set no_timing {}

foreach inst [$block getInsts] {
  incr count(instances)
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr count(unplaced)
  }

  switch -glob -- [$master getType] {
    BLOCK* - RING - PAD* {
      incr count(macros)
      dict incr macro_masters $name
      continue
    }
    CORE_WELLTAP - ENDCAP* {
      incr count(taps)
      continue
    }
    CORE_SPACER - CORE_ANTENNACELL {
      incr count(fill)
      continue
    }
    CORE_TIEHIGH - CORE_TIELOW {
      incr count(ties)
      continue
    }
  }

  incr count(logic)
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    lappend no_timing $name
    continue
  }
  if {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  } elseif {[get_property $cell is_clock_gate]} {
    incr count(clock_gates)
  } elseif {[get_property $cell is_sequential]} {
    incr count(flops)
  }

  # The router names the buffers of its hold repair holdN. Its HB cells
  # also serve as port and repair buffers, so the cell alone does not tell.
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr count(hold_buffers)
  }
}

if {[llength $no_timing] > 0} {
  stop "no Liberty for [llength [lsort -unique $no_timing]] masters, first [lindex [lsort -unique $no_timing] 0]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $report.tmp w]
puts $out [format "%-20s %s" design $design]
puts $out [format "%-20s %s" source $source]
puts $out [format "%-20s %s" declared $declared]
foreach kind $kinds {
  puts $out [format "%-20s %d" $kind $count($kind)]
}
foreach master [lsort [dict keys $macro_masters]] {
  puts $out [format "%-20s %d" "macro:$master" [dict get $macro_masters $master]]
}
close $out
file rename -force $report.tmp $report
