# ---------------------------------------------------------------------------
# pins.tcl : pins placed as in another layout of the same level
# ---------------------------------------------------------------------------

# Signal pins of a DEF's PINS section: name -> {layer x1 y1 x2 y2} in um,
# the shape as placed. Supply pins come from the grid and are left out.
proc def_pin_shapes {def_file} {
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "$def_file has no DEF units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def_file has no PINS section"
  }
  set shapes [dict create]
  foreach {match name entry} [regexp -all -inline {\n\s+- (\S+) (\+ [^;]*);} $section] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
      error "$def_file: pin $name has no single placed shape"
    }
    if {$orient ne "N"} {
      error "$def_file: pin $name is placed $orient, only N is read"
    }
    dict set shapes $name [list $layer \
      [expr {double($x + $x1) / $units}] [expr {double($y + $y1) / $units}] \
      [expr {double($x + $x2) / $units}] [expr {double($y + $y2) / $units}]]
  }
  return $shapes
}

# Every signal port of the block placed as in the DEF, which must have the
# same signal ports.
proc place_pins_as {def_file} {
  set shapes [def_pin_shapes $def_file]
  set placed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "$def_file has no pin $name"
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
  }
  if {$placed != [dict size $shapes]} {
    error "$def_file has [dict size $shapes] signal pins, the block $placed"
  }
  puts "Pins placed as in $def_file: $placed"
}
