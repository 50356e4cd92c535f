# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------------------

# tools.mk passes each setting as a name=value word: top, out (the result
# folder), sdc, files (a file list), macros (their Liberty), flavours and
# threads.

foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set option($key) $value
}
set top     $option(top)
set out     $option(out)
set threads $option(threads)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells at SS come first so that their ps and fF are the units.
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries {}
foreach flavour $option(flavours) {
  lappend cell_libraries {*}[lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]]
  lappend cell_libraries $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libraries
if {$option(macros) ne ""} {
  read_liberty {*}$option(macros)
}

# The platform bars the smallest drives to ease routing. DFFHQx4 has no scan
# twin, scan flops and clock gates come in later or by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Registers keep their names and places, and none holds its complement, so
# that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [open $option(files)]]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
read_rtl -top $top {*}$sources

# Each level's constraints source the shared clock period file one folder
# up, which the reader may open only once its folder has been named.
read_sdc -read_dir [file dirname [file dirname $option(sdc)]] [file dirname [file dirname $option(sdc)]]/clock_period.sdc
read_sdc -read_dir /opt/signoff $option(sdc)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out/stages
report_results         > $out/synth_results.txt
report_cell_usage      > $out/synth_cells.txt
report_estimate        > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
