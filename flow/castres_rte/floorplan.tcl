# ---------------------------------------------------------------------------
# floorplan.tcl : top outline, macros, taps, pins and regions
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/pins.tcl
source flow/castres_rte/setup.tcl

read_top_views
read_verilog $netlist
link_design $design
read_sdc $sdc
set_top_wires

set block [ord::get_db_block]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space \
                   [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
set_top_layers

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set engines [macros_by_lane $engine_master]
set buffers [macros_by_lane $buffer_master]

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [dict get $engines 0]] engine_width engine_height
lassign [size_of [dict get $buffers 0]] buffer_width buffer_height

# Bank, west to east
# Each pair stands back to back, so the pin edges of buffers 0 and 3 face
# the west channel and the engines, and those of 1 and 2 the channel
# between the pairs. The bank is centred on the engine array.
set bank_x      $west_channel
set array_y     $south_strip
set array_top   [expr {$south_strip + 2 * $engine_height + $channel}]
set buffer_y    [expr {($array_y + $array_top - $buffer_height) / 2}]
set bank_place {
  0 0 R0
  1 1 MY
  2 2 R0
  3 3 MY
}
foreach {lane column orient} $bank_place {
  set x [expr {$bank_x + $column * $buffer_width + ($column >= 2 ? $channel : 0)}]
  place_macro -macro_name [[dict get $buffers $lane] getName] \
    -location [list $x $buffer_y] -orientation $orient
}
set bank_end [expr {$bank_x + 4 * $buffer_width + $channel}]

# Engines, two by two
# The south row is mirrored, so every engine's table, target, clock and
# test pins face the central channel, its lane pins face west and its LLR
# pins east.
set west_column [expr {$bank_end + $channel}]
set east_column [expr {$west_column + $engine_width + $channel}]
set south_row   $south_strip
set north_row   [expr {$south_row + $engine_height + $channel}]
set engine_place [list \
  0 $west_column $north_row R0 \
  1 $west_column $south_row MX \
  2 $east_column $north_row R0 \
  3 $east_column $south_row MX]
foreach {lane x y orient} $engine_place {
  place_macro -macro_name [[dict get $engines $lane] getName] \
    -location [list $x $y] -orientation $orient
}

if {$east_column + $engine_width > $die_width - 5.0 || $array_top > $die_height - 2.0} {
  error "engines of $engine_width x $engine_height um leave no room in the outline"
}
foreach inst [concat [dict values $engines] [dict values $buffers]] {
  $inst setPlacementStatus FIRM
}

# Channels as placed, after snapping to the grid. Those between the engines
# and between the bank and the engines may not pass 12 um.
proc edge {macros lane side} {
  return [ord::dbu_to_microns [[[dict get $macros $lane] getBBox] $side]]
}
set report [open $build_dir/1_floorplan.channels.rpt w]
foreach {name width limited} [list \
    "west channel"        [expr {[edge $buffers 0 xMin] - $core_space}]                 0 \
    "bank channel"        [expr {[edge $buffers 2 xMin] - [edge $buffers 1 xMax]}]      0 \
    "bank to engines"     [expr {[edge $engines 0 xMin] - [edge $buffers 3 xMax]}]      1 \
    "vertical channel"    [expr {[edge $engines 2 xMin] - [edge $engines 0 xMax]}]      1 \
    "horizontal channel"  [expr {[edge $engines 0 yMin] - [edge $engines 1 yMax]}]      1 \
    "east strip"          [expr {$die_width - $core_space - [edge $engines 2 xMax]}]    0 \
    "south strip"         [expr {[edge $engines 1 yMin] - $core_space}]                 0 \
    "north strip"         [expr {$die_height - $core_space - [edge $engines 0 yMax]}]   0] {
  puts $report [format "%-20s %8.3f um" $name $width]
  if {$limited && $width > 12.0} {
    close $report
    error "$name is $width um wide, over 12 um"
  }
}
close $report

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# West and east lanes
# Lane k takes the k-th quarter of the engine array from the north, on
# both edges, in the order valid, sample, LLR.
set lane_band [expr {($array_top - $array_y) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set band_top    [expr {$array_top - $lane * $lane_band}]
  set band_bottom [expr {$band_top - $lane_band}]
  set west_pins [list west_valid\[$lane\]]
  set east_pins [list east_valid\[$lane\]]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend west_pins west_sample\[[expr {6 * $lane + $bit}]\]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend west_pins west_llr\[[expr {5 * $lane + $bit}]\]
    lappend east_pins east_llr\[[expr {5 * $lane + $bit}]\]
  }
  set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names $west_pins -group -order
  set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
  set_io_pin_constraint -pin_names $east_pins -group -order
}

# Clock and reset enter at the north end of the vertical channel
set_io_pin_constraint -pin_names $clock_pins \
  -region top:[expr {$west_column + $engine_width}]-$east_column

# Test pins on the south edge
# Each engine column takes its two engines' chains and scan clocks; the
# top's chains and the JTAG pins lie under the bank, where the TAP sits.
proc chain_pins {first last} {
  set pins {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend pins scan_in\[$chain\] scan_out\[$chain\]
  }
  return $pins
}
set chains_per_engine [expr {[lindex $top_chains 0] / 4}]
set west_column_pins [concat {scan_clk_engine0 scan_clk_engine1} \
  [chain_pins 0 [expr {2 * $chains_per_engine - 1}]]]
set east_column_pins [concat {scan_clk_engine2 scan_clk_engine3} \
  [chain_pins [expr {2 * $chains_per_engine}] [expr {4 * $chains_per_engine - 1}]]]
set bank_pins [concat $jtag_pins [chain_pins {*}$top_chains]]
set_io_pin_constraint -pin_names $bank_pins -region bottom:$bank_x-$bank_end
set_io_pin_constraint -pin_names $west_column_pins \
  -region bottom:$west_column-[expr {$west_column + $engine_width}]
set_io_pin_constraint -pin_names $east_column_pins \
  -region bottom:$east_column-[expr {$east_column + $engine_width}]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# A grade puts every pin where the released top has it.
if {$pin_source ne ""} {
  place_pins_as $pin_source
}

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------

# Each region holds the named units' cells, and the placer keeps all other
# cells out of it. Where synthesis names only the registers by unit, each
# other gate joins the unit that reaches it first, wave by wave from the
# registers, over nets of up to 32 pins so that clocks, resets and enables
# carry nothing along. A gate that two units reach in one wave joins none.
proc unit_of_cells {} {
  global block
  set unit [dict create]
  set wave {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^([^./]+)[./]} [string map {\\ ""} [$inst getName]] -> name]} {
      dict set unit $inst $name
      lappend wave $inst
    }
  }
  while {[llength $wave] > 0} {
    set reached [dict create]
    foreach inst $wave {
      set name [dict get $unit $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $unit $neighbour] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          if {[dict exists $reached $neighbour] && [dict get $reached $neighbour] ne $name} {
            dict set reached $neighbour ""
          } else {
            dict set reached $neighbour $name
          }
        }
      }
    }
    set wave {}
    dict for {inst name} $reached {
      dict set unit $inst $name
      if {$name ne ""} {
        lappend wave $inst
      }
    }
  }
  return $unit
}
set cell_units [unit_of_cells]

proc make_region {name boxes prefixes} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  dict for {inst unit} $::cell_units {
    if {$unit in $prefixes} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name holds no cell"
  }
  puts [format "Region %-9s %6d cells" $name $count]
}

set core_top    [expr {$die_height - $core_space}]
set core_right  [expr {$die_width - $core_space}]
set east_strip  [edge $engines 2 xMax]
set vertical    [list [edge $engines 0 xMax] [edge $engines 2 xMin]]
set horizontal  [list [edge $engines 1 yMax] [edge $engines 0 yMin]]

set hub_boxes [list \
  [list [expr {[lindex $vertical 0] - $hub_arm}] [lindex $horizontal 0] \
        [expr {[lindex $vertical 1] + $hub_arm}] [lindex $horizontal 1]] \
  [list [lindex $vertical 0] [expr {[lindex $horizontal 0] - $hub_arm}] \
        [lindex $vertical 1] [expr {[lindex $horizontal 1] + $hub_arm}]]]

set region_boxes [dict create \
  hub   $hub_boxes \
  east  [list [list $east_strip $core_space $core_right $core_top]] \
  south [list [list $core_space $core_space $east_strip [edge $engines 1 yMin]]]]

foreach {name prefixes} [concat $region_cells $guide_cells] {
  make_region $name [dict get $region_boxes $name] $prefixes
}

save_stage $build_dir 1_floorplan
