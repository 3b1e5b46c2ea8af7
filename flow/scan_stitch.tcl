# SCAN CHAINS
# Eight chains of equal length. Chains 0 to 6 hold clk_core flops only. Chain 7 takes the rest of clk_core and then
# every clk_cfg flop, through one lock-up latch at the crossing. Each chain follows a serpentine path so that scan
# wires stay short.
set block [ord::get_db_block]

# The clock port that a clock pin leads back to, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops(clk_core) {}
set flops(clk_cfg) {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set falling [expr {$clock_pin eq "NULL"}]
  if {$falling} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set source [clock_source $clock_pin]
  if {![info exists flops($source)]} {
    error "Scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  lappend flops($source) [list $inst $x $y $falling]
}

# The first stage of a reset synchronizer samples an asynchronous input, so it must never drive a scan output or
# sit beside the lock-up latch, where its output would reach a second cell. It trades places with its neighbour.
proc is_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

proc away_from_end {members} {
  if {[llength $members] > 1 && [is_first_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# Serpentine order: bands of rows, alternately west to east and east to west
# Falling-edge flops, if any, lead their chain so that each shift moves every bit exactly once.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y falling
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {!$falling}] $row $key $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

set band [expr {[[$block getDieArea] dy] / 70}]
set core_order [serpentine $flops(clk_core) $band]
set cfg_order [serpentine $flops(clk_cfg) $band]
set total [expr {[llength $core_order] + [llength $cfg_order]}]
if {[llength $cfg_order] >= $total / 8} {
  error "[llength $cfg_order] clk_cfg flops do not fit in the one chain that crosses clocks"
}
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $total / 8}]
  set last [expr {($chain + 1) * $total / 8 - 1}]
  lappend chains $chain [away_from_end [lrange $core_order $first $last]]
}
set core_tail [away_from_end [lrange $core_order [expr {7 * $total / 8}] end]]

# The clk_cfg part runs in whichever direction starts nearer the last clk_core flop.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set crossing_flop [lindex $core_tail end]
if {[distance $crossing_flop [lindex $cfg_order end]] < [distance $crossing_flop [lindex $cfg_order 0]]} {
  set cfg_order [lreverse $cfg_order]
}

# A first stage in the clk_cfg part keeps off both its ends: the chain's end and the latch's output.
set cfg_order [lreverse [away_from_end [lreverse [away_from_end $cfg_order]]]]
lappend chains 7 [concat $core_tail $cfg_order]
set crossing_index [llength $core_tail]

# The net on a flop's Q, made if Q drives nothing (a flop used only through Q_N)
proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

foreach {chain members} $chains {
  set scan_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_in [$scan_port getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_port connect $scan_in
  }
  [[lindex $members 0] findITerm SCD] connect $scan_in
  for {set i 1} {$i < [llength $members]} {incr i} {
    [[lindex $members $i] findITerm SCD] connect [q_net [lindex $members [expr {$i - 1}]]]
  }

  # Lock-up latch from clk_core into clk_cfg. It is clocked like the launching flop and opens while that clock is
  # low, so the bit crosses half a cycle late and holds against any skew between the two trees.
  if {$chain == 7} {
    set launch [lindex $members [expr {$crossing_index - 1}]]
    set capture [lindex $members $crossing_index]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$chain"]
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_net"]
    [$latch findITerm D] connect [q_net $launch]
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    [$capture findITerm SCD] disconnect
    [$capture findITerm SCD] connect $latch_net
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    puts [format "Scan chain %d: lock-up latch after %s (clk_core), before %s (clk_cfg)" $chain \
      [$launch getName] [$capture getName]]
  }

  # scan_out is tied low in the RTL: drop the tie cell and drive the port through a buffer from the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isConnected] && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [q_net $last]
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Scan chain %d: %d flops on %s, from %s to %s" $chain [llength $members] \
    [expr {$chain < 7 ? "clk_core" : "clk_core and clk_cfg"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# SCAN ENABLE TREE
# scan_en reaches every flop; a two-level tree along the chains keeps repair_design off a 13,000-sink net.
set enable_net [[[lindex [dict get $chains 0] 0] findITerm SCE] getNet]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set leaves {}
set group 0
foreach {chain members} $chains {
  for {set first 0} {$first < [llength $members]} {incr first 48} {
    set part [lrange $members $first [expr {$first + 47}]]
    set buffer [odb::dbInst_create $block $leaf_master "scan_enable_leaf_$group"]
    set net [odb::dbNet_create $block "scan_enable_leaf_${group}_net"]
    foreach flop $part {
      set pin [$flop findITerm SCE]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $part [expr {[llength $part] / 2}]] getLocation]
    $buffer setPlacementStatus PLACED
    lappend leaves $buffer
    incr group
  }
}
for {set first 0} {$first < [llength $leaves]} {incr first 16} {
  set part [lrange $leaves $first [expr {$first + 15}]]
  set index [expr {$first / 16}]
  set buffer [odb::dbInst_create $block $trunk_master "scan_enable_trunk_$index"]
  set net [odb::dbNet_create $block "scan_enable_trunk_${index}_net"]
  foreach leaf $part {
    [$leaf findITerm A] connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $enable_net
  $buffer setLocation {*}[[lindex $part [expr {[llength $part] / 2}]] getLocation]
  $buffer setPlacementStatus PLACED
}
puts "Scan enable: [llength $leaves] leaf buffers under [expr {([llength $leaves] + 15) / 16}] trunk buffers"

global_connect
