# ---------------------------------------------------------------------------
# corner.tcl : parasitics, timing view and abstract of one corner
# ---------------------------------------------------------------------------

# Environment: DESIGN, CORNER, RULES, SPEF, and for a level that is handed
# on as a block LIBERTY with VIEW_SDC and ABSTRACT; see load.tcl for the
# layout. One corner a session, because with several corners loaded the
# fast view takes the slow delays and hides the hold misses at the level
# above.

source flow/handoff/load.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
load_level $corner

# The abstract is written before extraction, which drops the router's
# patches. Every layer in use is blocked over the whole outline.
if {$::env(ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# ASAP7 has one set of extraction rules, which every corner uses.
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# Timing view
if {$::env(LIBERTY) ne ""} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY)
}
