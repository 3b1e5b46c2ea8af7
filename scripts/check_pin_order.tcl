# PIN-ORDER FILE
# Buses expand from the high bit down, as flow/pins.tcl places them.
set expected(east) {}
set expected(north) {}
set order [open $::env(CHECK_PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(east|north)\s+(\S+)$} $line -> edge name]} {
    error "unreadable line in $::env(CHECK_PIN_ORDER): $line"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend expected($edge) "$bus\[$bit\]"
    }
  } else {
    lappend expected($edge) $name
  }
}
close $order

# ABSTRACT
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster longclaw_gtc]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(CHECK_LEF) holds no macro longclaw_gtc"
}
set width [$master getWidth]
set height [$master getHeight]

# EDGES
# Each signal pin must touch exactly one of the east and north edges. East pins are then sorted from north to south,
# north pins from west to east.
set placed(east) {}
set placed(north) {}
set wrong 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set edges {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMax] == $width} {
        lappend edges [list east [expr {-[$box yMin]}]]
      }
      if {[$box yMax] == $height} {
        lappend edges [list north [$box xMin]]
      }
    }
  }
  if {[llength [lsort -unique -index 0 $edges]] != 1} {
    puts "pin $name: on edges {[lsort -unique [lmap edge $edges {lindex $edge 0}]]}, not on exactly one of east and north"
    incr wrong
    continue
  }
  lassign [lindex [lsort -real -index 1 $edges] 0] edge position
  lappend placed($edge) [list $position $name]
}

foreach edge {east north} {
  set found [lmap pin [lsort -real -index 0 $placed($edge)] {lindex $pin 1}]
  set count [llength $expected($edge)]
  if {[llength $found] != $count} {
    puts "$edge edge: [llength $found] pins in the abstract, $count in the pin-order file"
    incr wrong
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $found $index] ne [lindex $expected($edge) $index]} {
      puts "$edge edge: position $index holds [lindex $found $index], the pin-order file wants [lindex $expected($edge) $index]"
      incr wrong
      break
    }
  }
  puts "$edge edge: [llength $found] pins"
}
if {$wrong} {
  error "pin order: $wrong faults against $::env(CHECK_PIN_ORDER)"
}
puts "pin order: pass"
