# ---------------------------------------------------------------------------
# setup.tcl : engine floorplan and flow settings
# ---------------------------------------------------------------------------

set design              castres_engine
set flavours            {RVT LVT}
set table_master        fakeregfile_64x64
set threads             4

# A speed grade (CASTRES_GRADE, set by make) builds in a folder of its own
# and takes its settings from grade_GRADE.tcl, read at the end.
set grade               [expr {[info exists ::env(CASTRES_GRADE)] ? $::env(CASTRES_GRADE) : ""}]
set build_dir           build/$design[expr {$grade eq "" ? "" : "_$grade"}]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Standard cells after the scan swap plus the two tables, over the core,
# unless a grade fixes the core's side.
set utilization         0.54
set fixed_core_side     {}
set core_space          1.08
set site                asap7sc7p5t

# The tables stand upright on the south edge, mirrored so that their pin
# edges face a channel between them where the accumulate logic sits.
set table_orients       {MY R0}
set table_channel       20.0
set table_halo          2.0

# Pins by edge. The south row of engines is mirrored at the top, so the south
# edge always faces the central channel.
set pin_sides {
  left   {lane_*}
  right  {llr_*}
  bottom {table_* target_* mbist_* clk scan_clk rst_n test_mode scan_*}
}
set pin_layers          {M4 M5}

# A layout whose pins a grade copies (a DEF), or none
set pin_source          {}

# ---------------------------------------------------------------------------
# Layers and supply
# ---------------------------------------------------------------------------

set signal_layers       M2-M6
set top_layer           M6
set supply_layer        M6
set core_m5_pitch       2.16
set core_m6_pitch       2.7
set table_m5_pitch      1.08
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Each plain flop and its scan twin. Flops with an asynchronous reset have no
# twin and stay plain (the reset synchronizer only).
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable_port    scan_enable

# One chain for each scan_in port, stitched by location after global
# placement. The chain limit is the test plan's.
set scan_in_ports       scan_in*
set scan_chain_limit    1000
set scan_port_buffer    BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.65
set place_seed          1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Strong buffers on M5 keep the insertion delay short and alike at every
# corner. The tables' clock pins are hung on leaves of the register tree.
set clock_root_buffer   BUFx12f_ASAP7_75t_R
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_layer         M5
set clock_max_skew      30
set table_clock_pins    {rclk wclk}
set table_clock_buffer  BUFx12f_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Every sign-off mode at the slow and the fast corner. Margins are in ps,
# the slew and load margin in percent of the limit.
set timing_modes        {func shift capture mbist}
set timing_corners      {SS FF}
set setup_margin        20
set hold_margin         10
set slew_margin         15

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

# M1 is left to the cells' pins, as on the platform. Clock trunks keep to
# the upper layers, and every layer gives a quarter of its tracks to the
# supply grid and to detailed routing.
set clock_layers        M4-M6
set route_adjustment    0.25
set route_seed          1

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

if {$grade ne ""} {
  source flow/castres_engine/grade_$grade.tcl
}

# Fill of each flavour, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
