# ---------------------------------------------------------------------------
# clock.tcl : engine clock tree and repair behind it
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

set corner_files [read_corner_views $timing_corners $flavours $table_master]
read_physical_views $flavours $table_master
load_stage $build_dir 3_place
read_sdc constraints/$design/impl.sdc

set_platform_wires
set_wire_rc -clock -layer $clock_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tables off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the tables a macro tree of their own, clocked
# well ahead of the registers around them, so their clock pins are taken off
# until the register tree stands.
foreach table [instances_of $table_master] {
  foreach pin $table_clock_pins {
    [$table findITerm $pin] disconnect
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The skew bound stops the builder from spending skew on timing. The clock
# mux stays the single root of both clocks, uncopied.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -no_gate_clones
set_propagated_clock [all_clocks]

# The tree builder sees only the functional clock, whose port buffer it
# makes strong. The scan clock's port buffer, beside it on the south edge,
# takes the same cell, so that both clocks reach the mux alike and the top
# can balance one insertion delay for both.
proc port_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}
set clock_port_master [[port_load clk] getMaster]
[port_load scan_clk] swapMaster $clock_port_master

# ---------------------------------------------------------------------------
# Tables on the register tree
# ---------------------------------------------------------------------------

# A leaf is ungated if no clock gate lies between it and the clock mux.
proc gated {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && ![gated $inst]} {
    lappend leaves $inst
  }
}

# Each table's two clock pins, 25 fF each, would slow a leaf that also drives
# registers. They get a buffer of their own, beside the nearest ungated leaf
# on the net that drives it, so that they are clocked with the registers.
foreach table [instances_of $table_master] {
  set pins [lmap pin $table_clock_pins { $table findITerm $pin }]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set buffer [insert_buffer -buffer_cell $table_clock_buffer \
    -load_pins [lmap iterm $pins { string cat [$table getName] / [[$iterm getMTerm] getName] }] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name table_clock_buffer -net_name table_clock]

  # Timing repair would size the buffer down and spend the tables' clock
  # slew on useful skew, past the clock slew limit.
  set_dont_touch $buffer
  puts [format "Table clock %s beside %s, %.1f um away" [$table getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

# From here on every sign-off mode is timed at the slow and the fast corner,
# and port budgets count from the mean clock arrival of the tree.
set ::clock_tree_built 1
read_scenes constraints/$design $timing_modes $corner_files
read_rule_scene constraints/$design $corner_files
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_scene_timing $build_dir 4_clock.tree

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $build_dir/4_clock.check.rpt
report_clock_skew > $build_dir/4_clock.skew.rpt
report_scene_timing $build_dir 4_clock
report_insertion $build_dir/4_clock.insertion.txt
save_stage $build_dir 4_clock
