# MACRO PLACEMENT
# The page pool is a two-column, three-row array in the south-west. The west column is mirrored so that the port-0
# sides of both columns (clock, enables and write address) share the middle channel. The FEC delay memory and the
# Port-ID table sit side by side above the pool at the west. Every side faces a channel, none lies on the core edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set channel 60.0

# The read data of each bank leaves its north edge into the channel above, where the next row's write bus and
# address enter, and the turns there overflowed global routing at 60 um (runs/layout_1.rst). The channels between
# rows are therefore wider than the rest.
set row_channel 100.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The global router closes the vertical edges above every 6.9 um gcell row that a macro obstruction enters, and the
# SRAM obstructions end 0.62 um below the top edge. Each macro is raised until its top edge lies 0.3 um above a gcell
# line, so the row over it stays open (at 0.8 um it overflowed, runs/route_1.rst).
proc place_aligned {inst x y orientation} {
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set top [expr {6.9 * ceil(($y + $height - 0.3) / 6.9) + 0.3}]
  set y [expr {0.005 * round(($top - $height) / 0.005)}]
  set x [expr {0.005 * round($x / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  return [expr {$y + $height}]
}

set pool [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set fec_delay [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set port_table [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
if {[llength $pool] != 6 || [llength $fec_delay] != 1 || [llength $port_table] != 1} {
  error "Expected six pool banks, one FEC delay memory and one Port-ID table"
}

set pool_width [expr {[[[lindex $pool 0] getMaster] getWidth] / 1000.0}]
set y [expr {$core_y + $channel}]
foreach {west east} $pool {
  place_aligned $west [expr {$core_x + $channel}] $y MY
  set top [place_aligned $east [expr {$core_x + 2 * $channel + $pool_width}] $y R0]
  set y [expr {$top + $row_channel}]
}

set fec_width [expr {[[[lindex $fec_delay 0] getMaster] getWidth] / 1000.0}]
place_aligned [lindex $fec_delay 0] [expr {$core_x + $channel}] $y R0
place_aligned [lindex $port_table 0] [expr {$core_x + 2 * $channel + $fec_width}] $y R0

# CHANNEL BLOCKAGES
# Soft blockages fill each macro's ring of channel, except in front of its pins, so that the placer keeps the channel
# mouths and crossings free for routing and leaves room for the logic that talks to the macro.
proc subtract {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend kept $rect
      continue
    }
    if {$y1 < $cy1} { lappend kept [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend kept [list $x1 $cy2 $x2 $y2] }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$x1 < $cx1} { lappend kept [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend kept [list $cx2 $low $x2 $high] }
  }
  return $kept
}

# A pin region reaches 25 um from the macro edge. At the full ring depth the regions of two facing rows met in
# the 100 um row channel, and the placer filled it (runs/layout_12.rst).
set depth [expr {round($channel * 1000)}]
set pin_depth 25000
set reach 10000
set rings {}
set pin_regions {}
foreach inst [concat $pool $fec_delay $port_table] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  lappend rings [list [expr {$x1 - $depth}] [expr {$y1 - $depth}] [expr {$x2 + $depth}] [expr {$y2 + $depth}]] $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set side [lindex [lsort -integer -index 1 [list \
      [list west [expr {$px - $x1}]] [list east [expr {$x2 - $px}]] \
      [list south [expr {$py - $y1}]] [list north [expr {$y2 - $py}]]]] 0 0]
    switch $side {
      west  { lappend pin_regions [list [expr {$x1 - $pin_depth}] [expr {$py - $reach}] $x1 [expr {$py + $reach}]] }
      east  { lappend pin_regions [list $x2 [expr {$py - $reach}] [expr {$x2 + $pin_depth}] [expr {$py + $reach}]] }
      south { lappend pin_regions [list [expr {$px - $reach}] [expr {$y1 - $pin_depth}] [expr {$px + $reach}] $y1] }
      north { lappend pin_regions [list [expr {$px - $reach}] $y2 [expr {$px + $reach}] [expr {$y2 + $pin_depth}]] }
    }
  }
}

set blocked {}
foreach {ring inst} $rings {
  set box [$inst getBBox]
  set pieces [subtract [list $ring] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach region $pin_regions {
    set pieces [subtract $pieces $region]
  }
  lappend blocked {*}$pieces
}

set area 0.0
foreach rect $blocked {
  lassign $rect x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / 1e6}]
}
puts [format "Channel blockages: %d soft, %.0f um2" [llength $blocked] $area]
