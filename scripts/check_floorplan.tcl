set failures 0
set notes 0

proc fail {message} {
  global failures
  puts "floorplan: FAIL $message"
  incr failures
}

# A miss whose key stands in the pending list is reported and counted, but does not fail the check.
set listed_misses 0
proc miss {key message} {
  global failures listed_misses pending_path
  set listed 0
  if {[file readable $pending_path]} {
    set stream [open $pending_path]
    foreach line [split [read $stream] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $key} {
        set listed 1
      }
    }
    close $stream
  }
  if {$listed} {
    puts "floorplan: MISS $message (listed in $pending_path as $key)"
    incr listed_misses
  } else {
    fail $message
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# INPUTS
if {![info exists ::env(CHECK_ODB)]} {
  error "floorplan: set CHECK_ODB to the placed database"
}
set odb_path $::env(CHECK_ODB)
set floorplan_path [env_or CHECK_FLOORPLAN_ODB [file join [file dirname $odb_path] 2_floorplan.odb]]
set pin_order_path [env_or CHECK_PIN_ORDER constraints/longclaw_gtc.pins]
set config_path [env_or CHECK_FLOW_CONFIG flow/config.mk]
set require_scan [env_or CHECK_REQUIRE_SCAN 0]
set pending_path [env_or CHECK_PENDING signoff/pending]
foreach path [list $odb_path $floorplan_path $pin_order_path $config_path] {
  if {![file readable $path]} {
    error "floorplan: cannot read $path"
  }
}
puts "floorplan: database $odb_path"
puts "floorplan: floorplan database $floorplan_path"
puts "floorplan: pin order $pin_order_path, flow settings $config_path"

read_db $odb_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "floorplan: expected 1000 database units per micron"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f)" [um [$die dx]] [um [$die dy]] \
  $core_x1 $core_y1 $core_x2 $core_y2]

# UTILIZATION
# Counted at the floorplan, as the outline was sized: standard cells (flops already at their scan twins) and macros over
# the core. Well taps, fill and decap are left out, and so are cells that placement, repair and the tree add later.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cell_count 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP - CORE_SPACER - CORE_ANTENNACELL - ENDCAP* {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: utilization %.2f%% = (%d cells %.0f um2 + macros %.0f um2) / core %.0f um2; taps and fill %.0f um2 left out (%.2f%% with them)" \
  $utilization $cell_count $cell_area $macro_area $core_area $tap_area \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
if {abs($utilization - 45.0) > 1.0} {
  miss floorplan_utilization [format "utilization %.2f%% is not within one point of 45%%" $utilization]
}

# MACROS
# Each side must face at least 40 um of free core: the nearest macro across from it, or the core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected eight"
}
set narrowest 1e9
foreach entry $macros {
  lassign $entry inst x1 y1 x2 y2
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    fail [format "%s (%.2f %.2f %.2f %.2f) is not inside the core" $name $x1 $y1 $x2 $y2]
  }

  # A top edge 0.3 um above a multiple of 6.9 um keeps the obstruction out of the gcell row over the macro.
  set grid_steps [expr {($y2 - 0.3) / 6.9}]
  if {abs($grid_steps - round($grid_steps)) * 6.9 > 0.005} {
    fail [format "%s top edge %.3f um is not 0.3 um above a multiple of 6.9 um" $name $y2]
  }

  set west [expr {$x1 - $core_x1}]
  set east [expr {$core_x2 - $x2}]
  set south [expr {$y1 - $core_y1}]
  set north [expr {$core_y2 - $y2}]
  foreach other $macros {
    lassign $other other_inst ox1 oy1 ox2 oy2
    if {$other_inst eq $inst} continue
    if {$oy1 < $y2 && $oy2 > $y1} {
      if {$ox1 < $x1} { set west [expr {min($west, $x1 - $ox2)}] }
      if {$ox2 > $x2} { set east [expr {min($east, $ox1 - $x2)}] }
    }
    if {$ox1 < $x2 && $ox2 > $x1} {
      if {$oy1 < $y1} { set south [expr {min($south, $y1 - $oy2)}] }
      if {$oy2 > $y2} { set north [expr {min($north, $oy1 - $y2)}] }
    }
  }
  puts [format "floorplan: macro %-28s %-34s %s at (%.3f %.3f), free west %.1f east %.1f south %.1f north %.1f um" \
    $name [[$inst getMaster] getName] [$inst getOrient] $x1 $y1 $west $east $south $north]
  foreach side {west east south north} {
    set free [set $side]
    set narrowest [expr {min($narrowest, $free)}]
    if {$free < 40.0} {
      fail [format "%s %s side faces %.1f um, less than 40 um" $name $side $free]
    }
  }
}
puts [format "floorplan: narrowest channel %.1f um" $narrowest]

# POOL ORIENTATION
# The pool is two columns of three; the west column is mirrored (MY) so that both port-0 sides face the middle channel.
set pool {}
foreach entry $macros {
  lassign $entry inst x1 y1 x2 y2
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend pool [list $inst [expr {($x1 + $x2) / 2}]]
  }
}
if {[llength $pool] != 6} {
  fail "[llength $pool] pool banks, expected six"
} else {
  set centres [lsort -real [lmap entry $pool {lindex $entry 1}]]
  set split [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
  set columns(west) {}
  set columns(east) {}
  foreach entry $pool {
    lassign $entry inst centre
    lappend columns([expr {$centre < $split ? "west" : "east"}]) $inst
  }
  foreach {column orientation} {west MY east R0} {
    if {[llength $columns($column)] != 3} {
      fail "pool $column column holds [llength $columns($column)] banks, expected three"
    }
    foreach inst $columns($column) {
      if {[$inst getOrient] ne $orientation} {
        fail "pool bank [$inst getName] in the $column column is [$inst getOrient], expected $orientation"
      }
    }
    puts "floorplan: pool $column column [lmap inst $columns($column) {$inst getName}]"
  }
}

# PIN ORDER FILE
# Lines are 'edge name' with buses high bit first; east runs north to south, north runs west to east.
set listed(east) {}
set listed(north) {}
set order_file [open $pin_order_path]
set line_number 0
while {[gets $order_file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(east|north)\s+(\w+)(\[(\d+):(\d+)\])?\s*$} $line -> edge bus range high low]} {
    close $order_file
    error "floorplan: cannot read line $line_number of $pin_order_path: $line"
  }
  if {$range eq ""} {
    lappend listed($edge) $bus
  } else {
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend listed($edge) "$bus\[$bit\]"
    }
  }
}
close $order_file

# PINS
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set all_listed [concat $listed(east) $listed(north)]
foreach name $signal_pins {
  if {$name ni $all_listed} {
    fail "pin $name is not in the pin-order file"
  }
}
if {[llength [lsort -unique $all_listed]] != [llength $all_listed]} {
  fail "the pin-order file lists a pin twice"
}
puts "floorplan: [llength $signal_pins] signal pins, [llength $listed(east)] east and [llength $listed(north)] north in the file"

set east_pattern {^(clk_core|rx_data\[\d+\]|us_frame_strobe|us_alloc_valid|us_alloc_data\[\d+\]|gem_\w+(\[\d+\])?)$}
foreach edge {east north} {
  set previous ""
  set out_of_order 0
  foreach name $listed($edge) {
    set wanted [expr {[regexp $east_pattern $name] ? "east" : "north"}]
    if {$wanted ne $edge} {
      fail "pin-order file puts $name on the $edge edge, the plan on the $wanted edge"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name of the pin-order file is not in the design"
      continue
    }
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0 || [$box dx] == 0} {
      fail "pin $name is not placed"
      continue
    }
    set side none
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {$side ne $edge} {
      fail [format "pin %s is on the %s edge at (%.2f %.2f), expected %s" $name $side [um [$box xMin]] [um [$box yMin]] $edge]
      continue
    }
    set position [expr {$edge eq "east" ? -([$box yMin] + [$box yMax]) : ([$box xMin] + [$box xMax])}]
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      incr out_of_order
      if {$out_of_order <= 5} {
        fail "pin $name is not after [lindex $previous 0] along the $edge edge"
      }
    }
    set previous [list $name $position]
  }
  set first [$block findBTerm [lindex $listed($edge) 0]]
  set last [$block findBTerm [lindex $listed($edge) end]]
  if {$first ne "NULL" && $last ne "NULL"} {
    puts [format "floorplan: %s edge from %s (%.2f %.2f) to %s (%.2f %.2f), %d out of order" $edge \
      [lindex $listed($edge) 0] [um [[$first getBBox] xMin]] [um [[$first getBBox] yMin]] \
      [lindex $listed($edge) end] [um [[$last getBBox] xMin]] [um [[$last getBBox] yMin]] $out_of_order]
  }
}

# ROUTING LAYERS
set config_layer ""
set config_file [open $config_path]
while {[gets $config_file line] >= 0} {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> config_layer
}
close $config_file
set database_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == [$block getMaxRoutingLayer]} {
    set database_layer [$layer getName]
  }
}
puts "floorplan: signal layers up to $config_layer in the flow settings, up to $database_layer in the database"
if {$config_layer ne "met4"} {
  fail "MAX_ROUTING_LAYER is '$config_layer' in $config_path, expected met4"
}
if {$database_layer ne "met4"} {
  fail "the database routes signals up to '$database_layer', expected met4"
}

# Supply: met1 rails under met4 and met5 straps, pins on met5 strap ends. The small DRCFILL patches that pdngen leaves
# on met2 and met3 inside its via stacks belong to the vias.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  set patches 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getWireShapeType] eq "DRCFILL"} {
        incr patches
        continue
      }
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "floorplan: supply [$net getName] wires on [lsort [dict keys $layers]] ($patches via-stack patches), pins on [dict keys $pin_layers]"
  foreach layer [dict keys $layers] {
    if {$layer ni {met1 met4 met5}} {
      fail "supply [$net getName] has wires on $layer"
    }
  }
  foreach layer {met4 met5} {
    if {![dict exists $layers $layer]} {
      fail "supply [$net getName] has no straps on $layer"
    }
  }
  if {[dict keys $pin_layers] ne "met5"} {
    fail "supply [$net getName] pins are on '[dict keys $pin_layers]', expected met5"
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]
set flops [scan_flops]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
      [$master findMTerm SCD] eq "NULL"} {
    dict incr plain [$master getName]
  }
}
puts "floorplan: [llength $flops] scan flops, [expr [join [concat 0 [dict values $plain]] +]] other flops and latches"
dict for {master count} $plain {
  fail "$count instances of $master have no scan input"
}

# Chains 0 to 6 stay on clk_core. Chain 7 starts on clk_core and passes into clk_cfg through a lock-up latch on the
# launching clock, as scan_in[7] and scan_out[7] are constrained.
set domains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 {clk_core clk_cfg}}
set latches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")} {
    dict set latches $inst 0
  }
}
if {![is_stitched] && !$require_scan} {
  puts "floorplan: NOTE the database is before scan stitching (no scan_in port reaches a scan input); chains not checked"
  incr notes
} else {
  set chained {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] members inversions problem lockups
    if {$problem ne ""} {
      fail $problem
      continue
    }
    foreach inst $members {
      dict set chained $inst $chain
    }

    # Clock domains along the chain, and a lock-up latch at each crossing and nowhere else
    set crossings {}
    set sequence [clock_port [lindex $members 0]]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set clock [clock_port [lindex $members $index]]
      if {$clock ne [lindex $sequence end]} {
        lappend sequence $clock
        dict set crossings $index 1
      }
    }
    if {$sequence ne [dict get $domains $chain]} {
      fail "chain $chain runs through clocks '$sequence', expected '[dict get $domains $chain]'"
    }
    foreach entry $lockups {
      lassign $entry latch index
      dict incr latches $latch
      set launch [lindex $members [expr {$index - 1}]]
      if {![dict exists $crossings $index]} {
        fail "chain $chain has lock-up latch [$latch getName] inside one clock domain"
      } elseif {[clock_port $latch] ne [clock_port $launch]} {
        fail "lock-up latch [$latch getName] is on '[clock_port $latch]', its launching flop [$launch getName] on '[clock_port $launch]'"
      }
      dict unset crossings $index
    }
    foreach index [dict keys $crossings] {
      fail "chain $chain passes from [[lindex $members [expr {$index - 1}]] getName] to [[lindex $members $index] getName] without a lock-up latch"
    }

    set last [lindex $members end]
    if {[string match *reset*stage1* [$last getName]]} {
      fail "chain $chain ends on the reset synchronizer's first stage [$last getName]"
    }
    lappend lengths [llength $members]
    puts "floorplan: chain $chain on $sequence, [llength $members] flops and [llength $lockups] lock-up [expr {[llength $lockups] == 1 ? "latch" : "latches"}], $inversions inversions, from [[lindex $members 0] getName] to [$last getName]"
  }

  set unchained [expr {[llength $flops] - [dict size $chained]}]
  if {$unchained != 0} {
    fail "$unchained scan flops are on no chain"
  }
  dict for {latch uses} $latches {
    if {$uses != 1} {
      fail "latch [$latch getName] ([[$latch getMaster] getName]) is not a lock-up latch of one chain"
    }
  }
  puts "floorplan: [dict size $latches] latches"

  # Balance: every chain within 10% of the mean
  if {[llength $lengths] == 8} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / 8.0}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "floorplan: chains %d to %d flops against a mean of %.1f (%+.1f%% to %+.1f%%)" $shortest $longest $mean \
      [expr {100.0 * ($shortest - $mean) / $mean}] [expr {100.0 * ($longest - $mean) / $mean}]]
    if {$shortest < 0.9 * $mean || $longest > 1.1 * $mean} {
      fail [format "chains are not balanced within 10%% of their mean %.1f (%d to %d flops)" $mean $shortest $longest]
    }
  }
}

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures failures)"
  exit 1
}
if {$listed_misses > 0} {
  puts "FLOORPLAN CHECK OPEN ($listed_misses listed misses[expr {$notes > 0 ? ", $notes notes" : ""}])"
  exit 0
}
puts "FLOORPLAN CHECK PASS[expr {$notes > 0 ? " ($notes notes)" : ""}]"
