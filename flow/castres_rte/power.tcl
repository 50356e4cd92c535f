# ---------------------------------------------------------------------------
# power.tcl : top supply grid, M1 rails to M9 bump straps
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl

load_top_stage 1_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 feed M5 and M6 straps in the channels, as in the
# engines. M7 runs over everything and is the only layer that meets the
# engines' M6 pins. Each engine draws about a fifth of the block's current
# through those crossings, so M7 has twice the M6 density. M8 and M9 carry
# the bump current: at 6.25 um a pair, eight pairs of M9 straps fall in
# each bump pitch and two or three straps of a rail lie under every pad.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.40  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 6.25  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 6.25  -offset 1.000

# pdngen's default cut arrays break the spacing rules of V6 and V8, so both
# get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Engine supply pins are M6 straps under the top's M7
define_pdn_grid -name engines -macro -cells $engine_master \
  -voltage_domains CORE -halo 1.0
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Buffer supply pins are M4 bars across the macro, under the M5 straps
define_pdn_grid -name buffers -macro -cells $buffer_master \
  -voltage_domains CORE -halo 1.0
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir 2_power
