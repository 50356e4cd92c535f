# ---------------------------------------------------------------------------
# eco.tcl : swap every plain flop for its scan twin
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

read_physical_views $flavours $table_master
read_timing_views SS $flavours $table_master
load_stage $build_dir 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# The twins can't take the plain flop's place by a master swap, because they
# have two more pins, so each flop is made anew under its own name.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set plain   {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+|SDF\w+)_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_twins $kind]} {
    lappend plain [$inst getName]
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$flavour] $instance_name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }

  # Until the chains are stitched, both test pins hang on the shift enable,
  # which case analysis holds in every mode.
  [$twin findITerm SE] connect $scan_net
  [$twin findITerm SI] connect $scan_net
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops take their scan twin, [llength $plain] stay plain ([join [lsort $plain] {, }])"

save_stage $build_dir 2_scan
