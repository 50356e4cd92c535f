# ---------------------------------------------------------------------------
# setup.tcl : top floorplan and flow settings
# ---------------------------------------------------------------------------

set design          castres_rte
set flavours        {RVT LVT SLVT}
set buffer_master   fakeram7_2048x39
set engine_master   castres_engine

# A speed grade (CASTRES_GRADE, set by make) builds both levels in folders
# of their own and takes its settings from grade_GRADE.tcl, read at the end.
set grade           [expr {[info exists ::env(CASTRES_GRADE)] ? $::env(CASTRES_GRADE) : ""}]
set grade_suffix    [expr {$grade eq "" ? "" : "_$grade"}]
set build_dir       build/$design$grade_suffix
set engine_build    build/$engine_master$grade_suffix
set engine_flavours {RVT LVT}
set netlist         $build_dir/synth/synth.v
set engine_views    $engine_build/views
set sdc             constraints/$design/func.sdc

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Width, west to east: west channel 12, the bank of four 20.33 um buffers
# with an 11.88 um channel between its pairs (93.20), 11.88 to the engines,
# two 84.78 um engines with 11.88 between (181.44) and the east strip 11.48:
# 12 + 93.20 + 11.88 + 181.44 + 11.48 = 310.
# Height, south to north: south strip 12, two 84.78 um engines with 11.88
# between (181.44) and a north strip 4.56: 12 + 181.44 + 4.56 = 198.
# Every channel is 44 rows (11.88 um), the most that stays within 12 um.
set die_width       310.0
set die_height      198.0
set core_space      1.08
set site            asap7sc7p5t
set channel         11.88
set west_channel    12.0
set south_strip     12.0
set macro_halo      {1.0 1.08}

# Pins by edge and layer (horizontal, vertical). Lanes take quarters of the
# west and east edges, lane 0 northmost; see floorplan.tcl.
set pin_layers      {M4 M5}

# A layout whose pins a grade copies (a DEF), or none
set pin_source      {}
set clock_pins      {clk rst_n}
set jtag_pins       {tck tms tdi tdo trst_n test_mode scan_enable scan_clk_top}
set top_chains      {24 27}

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------

# Units held to their part of the floorplan, by module instance. A region
# keeps all other cells out, repair buffers included, so the east and south
# strips keep theirs and the merge hub's is a guide: it steers the first
# global placement and is then dropped, so that the nets through the
# central channels get their buffers there. The hub takes the crossing of
# the central channels and hub_arm microns of each arm.
set hub_arm         50.0
set region_cells {
  east     {u_east_output}
  south    {u_tap u_mbist_control u_buffer_mbist u_test_control u_bist_clock_gate}
}
set guide_cells {
  hub      {u_merge_hub u_hub_clock_gate}
}

# ---------------------------------------------------------------------------
# Layers and supply
# ---------------------------------------------------------------------------

set signal_layers   M2-M7
set top_layer       M7
set clock_layers    M4-M7
set supply_layer    M9
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# Bumps at 50 um, VDD and VSS alternating along rows and columns, with pads
# of 16 um over the M9 straps.
set bump_pitch      50.0
set bump_pad        16.0

# IR estimate: typical supply, a flat activity a clock cycle, the
# specification's memory figures, and the engine stage that gives its power
set ir_supply       0.70
set ir_share        0.020
set ir_activity     0.2
set buffer_power_w  0.002
set table_power_w   0.001
set engine_stage    4_clock

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The TAP keeps the test setup through shift, so its registers stay plain.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable_port scan_enable
set scan_plain       {u_tap}

# Only registers behind the top's clock mux are scanned and stitched. The
# synchronizers into the TAP run on tck and stay plain as well.
set clock_root       u_test_control.u_clock_mux.u_cell

# Flops are ordered along bands of band_height microns, east and west in
# turn, and cut into equal chains of at most chain_limit flops.
set chain_gate       u_test_control.g_scan_gate
set chain_limit      1000
set band_height      5.4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density   0.60
set place_seed      1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The register tree of strong buffers on M5, as in the engines
set tree_root_buffer  BUFx12f_ASAP7_75t_R
set tree_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Hand-built paths: stages from each clock port to the clock mux, from clk
# to the engines' clk pins (a trunk down the vertical channel, split in the
# horizontal channel) and from each engine's scan clock port to its pin.
# The mux sits in the vertical channel where both feeds are equally long.
set path_master       BUFx4_ASAP7_75t_R
set path_flavours     {R L SL}

# The hand-built paths take SLVT buffers too, so that the trim of the routed
# top has a third step at SS against FF at each stage: with RVT and LVT
# alone it found no flavour swap past a narrowest shift gap of 999.03 ps,
# and flat timing read 0.9990 ns. Repair keeps to RVT and LVT.
set repair_barred     {*_ASAP7_75t_SL}
set feed_stages       4
set trunk_stages      4
set branch_stages     2
set scan_path_stages  6

# The engine's mean register arrival behind its clock pins, from its own
# flow.
set engine_insertion  $engine_build/insertion.txt
if {[info exists ::env(ENGINE_INSERTION)]} {
  set engine_insertion $::env(ENGINE_INSERTION)
}

# Fillers close every row, and the taps stay. A gap beside an SLVT cell
# takes its implant, so the fill has SLVT cells too.
set filler_masters  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# Repair aims past zero at both corners, for what routing and the final
# extraction take away. The merge hub's blend is a ripple of eleven full
# adders near 920 ps at SS; repaired to zero it ended between +11 and +38 ps
# from one placement to the next.
set setup_margin      30
set hold_margin       10

# The port budgets count from the register nearest the mean clock arrival,
# which depends on the corners that a session loads: the one nearest the
# mean at SS and FF together here, the one nearest it at each corner alone
# in sign-off and flat timing, whose early arrival at FF stood 14 to 17 ps
# earlier. The route stage therefore ends with a hold repair in a session
# that loads FF alone (hold.tcl), where the budgets count from the register
# that sign-off takes at FF.

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

if {$grade ne ""} {
  source flow/castres_rte/grade_$grade.tcl
}

# ---------------------------------------------------------------------------
# Shared steps
# ---------------------------------------------------------------------------

proc read_top_views {} {
  global flavours buffer_master engine_views engine_master
  read_physical_views $flavours $buffer_master
  read_lef $engine_views/$engine_master.lef
  read_top_timing
}

# The platform bars the thin and fractional drives to ease routing. Scan
# flops and clock gates come from synthesis and the scan swap only.
proc read_top_timing {} {
  global flavours buffer_master engine_views engine_master repair_barred
  read_timing_views SS $flavours $buffer_master
  read_liberty $engine_views/${engine_master}_SS.lib
  set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} $repair_barred]
}

# The platform gives M8 and M9 no resistance, which the grid analysis needs.
# Clock nets are estimated on M5, where the tree will run.
proc set_top_wires {} {
  set_platform_wires
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

proc set_top_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

proc load_top_stage {name} {
  global build_dir sdc
  read_top_views
  load_stage $build_dir $name
  read_sdc $sdc
  set_top_wires
  set_top_layers
}

# From placement on, every mode is timed at once, one scene a mode and
# corner (func_SS, shift_FF), since the memory grant and the scan controls
# are held by case analysis in some modes and switch in others.
set modes {func shift capture mbist}

#
# The port budgets take their reference register when the constraints are
# read. A script given as wires runs before that, once the stage is loaded
# and the wires are set, so that it can give the timer the routed wires
# first, as sign-off has them; the caller estimates them again for the
# scenes afterwards.
proc load_top_scenes {name corners {wires ""}} {
  global flavours buffer_master engine_views engine_master build_dir modes repair_barred
  read_physical_views $flavours $buffer_master
  read_lef $engine_views/$engine_master.lef
  set libraries [dict create]
  foreach corner $corners {
    set files [concat [cell_libraries $corner $flavours] [macro_libraries $buffer_master] \
                 [list $engine_views/${engine_master}_$corner.lib]]
    foreach file $files {
      read_liberty $file
    }
    dict set libraries $corner $files
  }
  load_stage $build_dir $name
  if {$wires ne ""} {
    set_top_wires
    set_top_layers
    uplevel 1 $wires
  }
  foreach mode $modes {
    read_sdc -mode $mode constraints/castres_rte/$mode.sdc
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
  }
  set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} $repair_barred]
  set_top_wires
  set_top_layers
}

# Parasitics of the routed wires for the timer, kept beside the stage's
# database. Extraction drops the router's patches from the database, so a
# stage is saved before it.
proc time_extracted {name} {
  global build_dir extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Markers that the router left, from its report
proc router_markers {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

# Whether a flat instance name lies in one of the given module instances.
# Synthesis separates levels with '.' or '/', and the database escapes
# brackets.
proc in_units {name units} {
  set name [string map {\\ ""} $name]
  foreach unit $units {
    if {[string first $unit. $name] == 0 || [string first $unit/ $name] == 0} {
      return 1
    }
  }
  return 0
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Where a register's clock comes from: the name of the clock port reached
# through buffers, inverters and clock gates, or the instance of the first
# other cell on the way (the clock mux).
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB\d)} $master]} {
      set net [[input_term $inst] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Every port that switches in some mode meets buffers alone. buffer_ports
# skips ports under case analysis and repairs may drop a port's buffer, so
# the rest get one here. Clock ports are left to the clock stage.
set clock_ports {clk tck scan_clk_top scan_clk_engine0 scan_clk_engine1 scan_clk_engine2 scan_clk_engine3}

proc buffer_bare_ports {} {
  global clock_ports
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [string map {[ _ ] ""} [$bterm getName]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name ${name}_port -net_name ${name}_port_net
      incr count
    }
  }
  puts "Port buffers added: $count"
}

# Engines and buffers by lane, the first number in the instance name
# (u_engine2, or the buffer inside g_buffer[2]).
proc macros_by_lane {master_name} {
  set found [dict create]
  foreach inst [instances_of $master_name] {
    if {![regexp {(\d+)} [$inst getName] -> lane] || [dict exists $found $lane]} {
      error "cannot tell the lane of [$inst getName]"
    }
    dict set found $lane $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
    error "expected $master_name in lanes 0 to 3, found [dict keys $found]"
  }
  return $found
}

# The worst hold path at each data port in each scene, worst first
proc report_port_hold {file} {
  set rows {}
  foreach scene [sta::scenes] {
    foreach row [port_hold_paths [$scene name]] {
      lappend rows [linsert $row 1 [$scene name]]
    }
  }
  set out [open $file w]
  puts $out [format "%9s  %-10s %-20s %s" slack_ps scene port other_end]
  foreach row [lsort -real -index 0 $rows] {
    puts $out [format "%9.1f  %-10s %-20s %s" {*}$row]
  }
  close $out
}

# Worst and total negative slack of each scene, setup and hold, in ps
proc report_scene_timing {file} {
  set report [open $file w]
  puts $report [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%-12s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$values]
  }
  close $report
}
