# ---------------------------------------------------------------------------
# load.tcl : final layout of one level at one corner
# ---------------------------------------------------------------------------

# Environment: DATABASE, FLAVOURS, MACROS (masters with a platform view),
# BLOCK_LEF and BLOCK_LIB (hardened blocks, the latter at the corner).

source flow/common/libraries.tcl

proc load_level {corner} {
  read_physical_views $::env(FLAVOURS) $::env(MACROS)
  foreach lef $::env(BLOCK_LEF) {
    read_lef $lef
  }
  read_timing_views $corner $::env(FLAVOURS) $::env(MACROS)
  foreach lib $::env(BLOCK_LIB) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set_platform_wires
}
