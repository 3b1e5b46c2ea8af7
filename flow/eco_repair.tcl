# ECO ON THE ROUTED LAYOUT
# Clock leaf splits, slew, capacitance and timing repair with the sign-off run's extracted parasitics, legalization of
# the new and resized cells, and an incremental global route of the nets that changed. flow/eco_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl
set_thread_count $::env(NUM_CORES)

# PARASITICS
# The sign-off run's extraction: maximum RC at the slow corner, minimum at the fast one.
# Placement estimates are made first, so that the resizer estimates the nets it changes from their Steiner trees and
# the fitted wire RC (flow/wire_rc.tcl, read by the flow's load step); the extraction then replaces them on every
# net. With no estimate made, the resizer took changed nets as wires of no load (EST-0027) and could not buffer at
# all (RSZ-0075 on every attempt).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report "before"

# Each cell's place, master and nets, to find what the repair changed.
set block [ord::get_db_block]
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

# The platform's barred cells are set again here, because only the flow's own stage scripts set them. Without them
# repair_timing sized a buffer up to a probe cell, whose VPWR is a met5 shape that no rail reaches (PSM-0069).
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
if {[info exists ::env(ECO_GRT_ADJUST)]} {
  foreach {layer adjustment} $::env(ECO_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# CLOCK LEAF SPLITS
# The sign-off limit on clock-pin slew is 150 ps at tt, which the extraction of the routed layouts reads as about
# 0.62 of the slew at ss; 0.21 ns at ss leaves a margin. The nets over it are leaf and gated nets whose sinks lie
# spread over a few hundred um, driven by a clkbuf_16 already, so a larger driver cannot help. Such a net's sinks are
# split in halves along the longer side of their box until each group spans at most ECO_CLOCK_SPAN; each group but
# the one nearest the driver gets a copy of the driver (same master, same input nets) at its centre. The copies sit
# at the same depth of the tree as the driver, so insertion changes only by the wire to them, which the timing
# repair below sees.
set clock_slew_limit 0.21
set clock_span 250.0
set dbu [$block getDbUnitsPerMicron]
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc group_span {group} {
  set xs {}; set ys {}
  foreach item $group { lappend xs [lindex $item 1]; lappend ys [lindex $item 2] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc split_group {group limit} {
  lassign [group_span $group] w h
  if {[llength $group] < 2 || $w + $h <= $limit} {
    return [list $group]
  }
  set axis [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}
set split_nets 0
set copies 0
set split_touched {}
set clock_nets {}
foreach pin [get_pins -quiet -hierarchical {*/CLK */GATE_N */clk0 */clk1}] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set clock_nets [$net getName] $net
  }
}
foreach net [dict values $clock_nets] {
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      lappend loads [concat [list $iterm] [pin_xy $iterm]]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  set dinst [$driver getInst]
  set dmaster [[$dinst getMaster] getName]
  if {![regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp)_} $dmaster]} {
    puts "eco: clock net [$net getName] at [format %.3f $worst] ns left alone: driven by $dmaster"
    continue
  }
  set groups [split_group $loads [expr {$clock_span * $dbu}]]
  if {[llength $groups] < 2} {
    continue
  }
  # The group nearest the driver stays on it.
  lassign [pin_xy $driver] dx dy
  set keep 0
  set best -1
  for {set g 0} {$g < [llength $groups]} {incr g} {
    set sx 0; set sy 0
    foreach item [lindex $groups $g] { incr sx [lindex $item 1]; incr sy [lindex $item 2] }
    set n [llength [lindex $groups $g]]
    set d [expr {abs($sx / $n - $dx) + abs($sy / $n - $dy)}]
    if {$best < 0 || $d < $best} { set best $d; set keep $g }
  }
  for {set g 0} {$g < [llength $groups]} {incr g} {
    if {$g == $keep} continue
    set group [lindex $groups $g]
    set sx 0; set sy 0
    foreach item $group { incr sx [lindex $item 1]; incr sy [lindex $item 2] }
    set n [llength $group]
    set name "[$dinst getName]_split$g"
    set copy [odb::dbInst_create $block [$dinst getMaster] $name]
    $copy setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $copy setPlacementStatus PLACED
    foreach iterm [$dinst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set newnet [odb::dbNet_create $block "[$net getName]_split$g"]
    dict set split_touched [$newnet getName] $newnet
    $newnet setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $newnet
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $newnet
    }
    incr copies
  }
  dict set split_touched [$net getName] $net
  foreach iterm [$dinst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set split_touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  puts "eco: clock net [$net getName] at [format %.3f $worst] ns: [llength $loads] sinks in [llength $groups] groups"
  incr split_nets
}
puts "eco: $split_nets clock nets split, $copies driver copies"

# CLOCK TRUNK SPLITS (round 3 on)
# After round 2 the only slew misses were 11 pins of one trunk net of the clk_core tree (clknet_1_1_0_clk_core at
# 0.790 ns against 0.75 at ss): a clkbuf_16 drives four clkbuf_16 inputs and their antenna diodes over 474 fF of wire,
# one of them 1.27 mm away to the west. A trunk net carries no register clock pins, so the leaf splits above leave it.
# A clock net that drives only buffers, one of whose inputs reads over 0.70 ns at ss, gets one copy of its driver, beside the
# driver and on the same input net, so that the net above gains only one pin; the buffer inputs are parted in two
# groups, trying every partition for the one whose larger box (driver included) is smallest, and the copy drives the
# group away from the driver's own. Each diode goes with the buffer input nearest to it. The subtree behind the net
# would get earlier by the load that each driver loses: on layout 5's round 2, estimated, by 0.42 to 0.50 ns at every
# buffer behind it, which took 28 leaf groups of useful skew and 909 changed cells to repair (trial eco3a). A clkbuf_1
# in front of both drivers gives that delay back: estimated, the buffers behind the net then switch within 0.01 ns of
# before, and 0.08 ns early at the one that drives the most wire.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set trunk_slew_limit 0.70
proc box_hpwl {points} {
  set xs {}; set ys {}
  foreach point $points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set trunk_nets 0
set trunk_pairs {}
if {$eco_round >= 3} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $clock_nets [$net getName]] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    set diodes {}
    set worst 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match *__diode_* [$master getName]]} {
        lappend diodes [concat [list $iterm] [pin_xy $iterm]]
      } elseif {[$iterm isInputSignal]} {
        if {![regexp {__(clkbuf|buf)_} [$master getName]]} {
          incr sinks
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        lappend loads [concat [list $iterm] [pin_xy $iterm]]
      }
    }
    if {$driver eq "" || $sinks > 0 || [llength $loads] < 2 || [llength $loads] > 12 || $worst <= $trunk_slew_limit} {
      continue
    }
    set dinst [$driver getInst]
    if {![regexp {__(clkbuf|buf)_} [[$dinst getMaster] getName]]} {
      continue
    }
    set dxy [pin_xy $driver]
    # Every partition with the first buffer input in the driver's group: the one whose larger box is smallest.
    set n [llength $loads]
    set best -1
    for {set mask 1} {$mask < (1 << ($n - 1))} {incr mask} {
      set own [list $dxy]
      set away [list $dxy]
      for {set i 0} {$i < $n} {incr i} {
        set xy [lrange [lindex $loads $i] 1 2]
        if {$i > 0 && ($mask >> ($i - 1)) & 1} { lappend away $xy } else { lappend own $xy }
      }
      set cost [expr {max([box_hpwl $own], [box_hpwl $away])}]
      if {$best < 0 || $cost < $best} {
        set best $cost
        set best_mask $mask
      }
    }
    set moved {}
    for {set i 1} {$i < $n} {incr i} {
      if {($best_mask >> ($i - 1)) & 1} { lappend moved $i }
    }
    # Diodes follow the nearest buffer input.
    set away_items {}
    foreach i $moved { lappend away_items [lindex $loads $i] }
    foreach diode $diodes {
      lassign $diode iterm x y
      set nearest -1
      set near_d -1
      for {set i 0} {$i < $n} {incr i} {
        lassign [lrange [lindex $loads $i] 1 2] lx ly
        set d [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$near_d < 0 || $d < $near_d} { set near_d $d; set nearest $i }
      }
      if {[lsearch -exact $moved $nearest] >= 0} { lappend away_items $diode }
    }
    set name "[$dinst getName]_trunk"
    set copy [odb::dbInst_create $block [$dinst getMaster] $name]
    lassign [$dinst getLocation] lx ly
    $copy setLocation $lx $ly
    $copy setOrient [$dinst getOrient]
    $copy setPlacementStatus PLACED
    foreach iterm [$dinst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set split_touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    set newnet [odb::dbNet_create $block "[$net getName]_trunk"]
    $newnet setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $newnet
    foreach item $away_items {
      set load [lindex $item 0]
      $load disconnect
      $load connect $newnet
    }
    dict set split_touched [$newnet getName] $newnet
    dict set split_touched [$net getName] $net
    lappend trunk_pairs [list [$dinst getName] $name [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    set moved_names {}
    foreach i $moved { lappend moved_names [[[lindex [lindex $loads $i] 0] getInst] getName] }
    puts [format "eco: clock trunk %s at %.3f ns: %d of %d buffer inputs (%s) and %d items in all to a copy of %s, larger box %.0f um" \
      [$net getName] $worst [llength $moved] $n [join $moved_names " "] [llength $away_items] [$dinst getName] \
      [expr {$best / double($dbu)}]]
    incr trunk_nets
  }
}
puts "eco: $trunk_nets clock trunk nets split"

# The splits leave the estimator with changed nets that repair_design refuses (EST-0104), so every net is estimated
# and the extraction read again. The nets that the splits changed are then estimated on their own, since their
# extracted networks miss the copies.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
foreach net [dict values $split_touched] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# The trunk splits' delay stages (see above), after the estimate, since the resizer refuses an edit on an estimate
# that the splits made stale (EST-0104); every net is then estimated and the extraction read once more.
if {[llength $trunk_pairs]} {
  foreach pair $trunk_pairs {
    lassign $pair dname cname x y
    set loads {}
    foreach inst_name [list $dname $cname] {
      foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend loads [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
        }
      }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list $x $y] -buffer_name ${dname}_delay -net_name ${dname}_delay_net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    $new_net setSigType CLOCK
    dict set split_touched [$new_net getName] $new_net
    puts "eco: a clkbuf_1 in front of $dname and $cname, on [$new_net getName]"
  }
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
  foreach net [dict values $split_touched] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# REPAIR
# Margins: setup 0.1 ns and hold 0.15 ns (as after the tree) against the rest of the extraction's spread; slew 10% below the 0.75 ns of
# the constraints. Buffer removal is left out, because merging two routed nets stops the incremental global router
# (GRT-0703).
repair_design -slew_margin 10 -cap_margin 10

# LONG ROUTES
# Most slew misses left after trial H (192 of 231 pins at ss) sit on six nets of the reassembly stream: a wire buffer
# below pool bank 5 drives one gate above it, 450 um away, and the router went round the bank, 1.4 to 1.7 mm of
# met1 to met3 with 26 to 43 antenna diodes from the base flow's rounds. repair_design keeps such a net, because its
# estimate is the straight Steiner tree, and the driver is a buffer already. A net over the slew limit whose driver
# is a buffer or inverter, with one to three loads besides diodes and over 300 um of routed wire, gets a buf_12 at
# the middle of its route: the point of the wire that lies farthest, by the smaller of the two distances, from the
# driver and from the loads' centre. Its diodes are taken off first; the ECO route's antenna rounds protect the two
# shorter nets as needed.
proc routed_points {wire step} {
  # Every point of the wire's segments, and one each $step dbu along them, with the total length.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set length 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$last ne ""} {
      lassign $last lx ly
      set d [expr {abs($x - $lx) + abs($y - $ly)}]
      set length [expr {$length + $d}]
      for {set s $step} {$s < $d} {incr s $step} {
        lappend points [list [expr {$lx + ($x - $lx) * $s / $d}] [expr {$ly + ($y - $ly) * $s / $d}]]
      }
    }
    lappend points [list $x $y]
    set last [list $x $y]
  }
  return [list $length $points]
}
proc violating_nets {} {
  set nets {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  return [dict keys $nets]
}
set count 0
set diodes_removed 0
foreach name [violating_nets] {
  set dbnet [sta::sta_to_db_net [sta::find_net $name]]
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial] || [$dbnet getWire] eq "NULL"
      || [llength [$dbnet getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$dbnet getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match *__diode_* [$master getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 1 || [llength $loads] > 3
      || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [routed_points [$dbnet getWire] [expr {5 * $dbu}]] length points
  if {$length < 300 * $dbu} {
    continue
  }
  lassign [pin_xy $driver] dx dy
  set lx 0; set ly 0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    incr lx $x; incr ly $y
  }
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]
  set best -1
  foreach point $points {
    lassign $point x y
    set d [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
    if {$d > $best} {
      set best $d
      set middle $point
    }
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr diodes_removed
  }
  lassign $middle x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [sta::find_net $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_route_$count -net_name eco_route_net_$count
  puts [format "eco: %s (%d loads, %.0f um routed) buffered at %.1f %.1f, %d diodes taken off" $name \
    [llength $loads] [expr {$length / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $diodes]]
  incr count
}
puts "eco: $count long routes buffered at their middle, $diodes_removed diodes taken off"

# SLEW ISOLATION
# Nets still over the slew or capacitance limit after repair_design are driven by cells at their largest size
# (nor4_4), by ports (test_mode) or by SRAM outputs, which repair_design leaves alone. Each gets a buf_12 beside its
# driver pin, and repair_design then sees the buffer's net.
set slow_nets [violating_nets]
set count 0
foreach name $slow_nets {
  set net [sta::find_net $name]
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial]} {
    continue
  }
  set location ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} {
        break
      }
      lassign [pin_xy $iterm] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  if {$location eq ""} {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net $net -location $location \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "eco: $name isolated for slew"
  incr count
}
puts "eco: $count nets isolated for slew"
repair_design -slew_margin 10 -cap_margin 10

# DRIVER ISOLATION
# On the keystream's output select, mux4_4 cells drive 90 to 220 fF of wire and take 1.8 to 2.3 ns at ss, and
# repair_timing does not buffer their outputs. A logic cell on a failing path whose stage takes over 0.9 ns with an
# output slew over 0.35 ns, or any logic cell within 0.3 ns of failing with an output slew over 0.55 ns, gets a
# buf_12 beside it, which then drives the wire.
# Only a driver whose net carries at least 20 fF is isolated. Below that the slow stage is the cell's own (a222oi_1,
# xnor3_1), and a buffer only adds one: on layout 7's round 1 an a222oi_1 of the FEC solver at 0.553 ns slew into
# 5.8 fF (one buf_1) got an isolation buffer that extracted at 0.72 ns, round 2 put a second one in front of the first,
# and the solver's paths went from +0.141 to -0.317 ns, with 44 useful-skew groups spent on them.
set isolation_min_load 0.020
proc net_load {pin} {
  # The body runs inside with_output_to_variable, so it is passed with the net's name already in it.
  with_output_to_variable text [list report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]]
  # One figure, or the minimum and maximum joined by a hyphen.
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "eco: no total capacitance in report_net of [get_full_name $pin]"
  }
  return [expr {$high eq "" ? $low : $high}]
}
set isolated {}
set isolation_skip {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|diode|fill|tap|decap|conb|sdf|sedf|dfx|dfr|dfs|dlx|sdlclk|dlclk)}
set count 0
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 16 -slack_max 0.2] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set name [get_full_name $pin]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} $master] && ![dict exists $isolated $name]
            && $arrival - $previous > 0.9 && [get_property $pin slew_max] > 0.35
            && [net_load $pin] >= $isolation_min_load} {
          dict set candidates $name [list $master [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $isolation_skip $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        # The key is the timer's name of the pin, as in the search above: the database escapes the brackets of
        # generate blocks, and with its name as the key a pin found by both searches was isolated twice in one
        # round (layout 7's round 1, two keystream round-unit outputs).
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set name [get_full_name $pin]
        if {![dict exists $isolated $name] && ![dict exists $candidates $name] && [get_property $pin slew_max] > 0.55
            && [get_property $pin slack_max] < 0.3 && [net_load $pin] >= $isolation_min_load} {
          dict set candidates $name [list $master 0.0]
        }
      }
    }
  }
  foreach name [dict keys $candidates] {
    set pin [sta::find_pin $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_isolate_$count -net_name eco_isolate_net_$count
    lassign [dict get $candidates $name] master stage
    puts "eco: $name ($master) isolated in round $round, stage [format %.3f $stage] ns"
    dict set isolated $name $master
    incr count
  }
}
puts "eco: [dict size $isolated] drivers isolated"

# USEFUL SKEW
# After trial H the worst endpoints were the keystream's ks_data registers (-0.331 ns at ss), whose launching round
# units are clocked about 1.2 ns after them through the units' clock gates, while the paths that start at ks_data
# have over 10 ns to spare. A register that fails setup by up to 1 ns and whose own outgoing paths keep
# 0.3 ns beyond the need gets its clock later by a chain of clock buffers (about 0.18 ns each at ss or more)
# between its leaf net and its clock pin, enough for 0.15 ns of slack; registers on one leaf net share the chain. The
# stage that drives the clock pins is a clkbuf_8, for their slew limit; those in front of it are clkbuf_2. Hold into
# them is repaired below with the rest.
set skew_max 1.0
set skew_margin 0.15
set skew_stage 0.18
set skew_groups {}
# The clock pins of registers and macros behind a clock gate's output, through clock buffers and inverters.
proc gated_sinks {gate} {
  set sinks {}
  set front [get_pins -of_objects $gate -filter "direction==output"]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)} [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction==output"]
        } else {
          lappend sinks $load
        }
      }
    }
    set front $next
  }
  return $sinks
}
# The endpoints are listed first: a later search frees the path ends of an earlier one.
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend failing [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
foreach item $failing {
  lassign $item endpoint slack
  set cut [string last / $endpoint]
  if {$cut < 0 || $slack < -$skew_max} {
    continue
  }
  set clock_pin [sta::find_pin "[string range $endpoint 0 [expr {$cut - 1}]]/CLK"]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    continue
  }
  set outgoing [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  set outgoing_slack [expr {[llength $outgoing] ? [get_property [lindex $outgoing 0] slack] : ""}]
  # From round 3 on, a clock gate whose enable fails gets the same treatment: its clock pin launches nothing, so the
  # room is that of the paths from the clock pins behind it (through clock buffers), which move with it.
  if {$eco_round >= 3 && [string match */GATE $endpoint] && [regexp {__s?dlclkp} [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
    foreach sink [gated_sinks [get_cells -of_objects $clock_pin]] {
      set paths [find_timing_paths -path_delay max -from $sink -group_path_count 1]
      if {[llength $paths] && ($outgoing_slack eq "" || [get_property [lindex $paths 0] slack] < $outgoing_slack)} {
        set outgoing_slack [get_property [lindex $paths 0] slack]
      }
    }
  }
  if {$outgoing_slack eq ""} {
    continue
  }
  set need [expr {$skew_margin - $slack}]
  set room [expr {$outgoing_slack - 0.3}]
  if {$room < $need} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend skew_groups $leaf [list [get_full_name $clock_pin] $need $room]
}
set count 0
foreach leaf [dict keys $skew_groups] {
  set need 0.0
  set room 1e9
  set pins {}
  set sx 0; set sy 0
  foreach item [dict get $skew_groups $leaf] {
    lassign $item name pin_need pin_room
    if {[lsearch -exact $pins $name] >= 0} {
      continue
    }
    lappend pins $name
    set need [expr {max($need, $pin_need)}]
    set room [expr {min($room, $pin_room)}]
    lassign [pin_xy [sta::sta_to_db_pin [sta::find_pin $name]]] x y
    incr sx $x; incr sy $y
  }
  set stages [expr {min(int(ceil($need / $skew_stage)), int(floor($room / $skew_stage)), 5)}]
  if {$stages < 1} {
    continue
  }
  set location [list [expr {$sx / [llength $pins] / double($dbu)}] [expr {$sy / [llength $pins] / double($dbu)}]]
  set loads {}
  foreach name $pins {
    lappend loads [sta::find_pin $name]
  }
  set first [lindex $loads 0]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [expr {$stage == 1 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -buffer_cell $cell -net [sta::find_net $leaf] -load_pins $loads \
      -location $location -buffer_name eco_skew_${count}_$stage -net_name eco_skew_net_${count}_$stage
    # The new buffer drives the net that the first load is on now; the next stage goes in front of its input.
    set new_net [get_nets -of_objects $first]
    [sta::sta_to_db_net $new_net] setSigType CLOCK
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
    set first [get_pins -of_objects $buffer -filter "direction==input"]
    set loads [list $first]
  }
  puts [format "eco: %d clock pins on %s delayed by %d clock buffers (need %.3f ns, room %.3f ns)" [llength $pins] $leaf \
    $stages $need $room]
  incr count
}
puts "eco: $count clock leaf groups given useful skew"

# From round 3 on, the setup margin is 0.25 ns: round 2's extraction read 0.35 ns below its estimate on the
# free_map path, and trial K's third round 0.125 ns below it (runs/eco_3.rst).
set setup_margin [expr {$eco_round >= 3 ? 0.25 : 0.1}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.15 -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move and the nets of their neighbours keep their
# wires. Tie cells stay free: two of them in the routed layout sit closer to a neighbour than their padding allows
# (DPL-0011), and only they can move to mend it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or changed cells"
set masters {}
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts "eco: [format %6d [dict get $masters $master]] $master"
}

# SUPPLIES
# New cells come without supply connections: connect them, then check the nets and the grid.
global_connect
set open 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open
    }
  }
}
if {$open > 0} {
  error "eco: $open supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Wires of every net on a new, moved or resized cell are taken off, so that the router joins the pins again. A cell
# that kept its place and master loses only the wires of pins that changed nets, old net and new. On layout 16's
# first round, about 1,350 flops that had only a hold buffer on SCD or D, or a split clock, sent all their nets to
# the router again, 6,755 nets were routed in all, and the incremental global route took 107 of them more than
# 300 um out of their way.
set touched {}
foreach inst $changed {
  set name [$inst getName]
  set kept 0
  set old_nets {}
  if {[dict exists $before $name]} {
    set old_state [dict get $before $name]
    set kept [expr {[lrange $old_state 0 2] eq [lrange [cell_state $inst] 0 2]}]
    set old_nets [lindex $old_state 3]
  }
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_name [lindex $old_nets $index]
    incr index
    if {$kept && $net ne "NULL" && [$net getName] eq $old_name} {
      continue
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
    if {$kept && $old_name ne ""} {
      set old_net [$block findNet $old_name]
      if {$old_net ne "NULL" && ![$old_net isSpecial]} {
        dict set touched $old_name $old_net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# GUIDE SPANS
# A rerouted net whose guides reach far beyond its pins was detoured by the global router, and the detailed router
# follows the guides. Each net's excess is the half perimeter of its guides' box less that of its pins' box.
proc box_union {box acc} {
  if {$acc eq ""} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $acc x0 y0 x1 y1
  return [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
               [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set spans {}
set unguided 0
foreach net [dict values $touched] {
  set gbox ""
  foreach guide [$net getGuides] {
    set gbox [box_union [$guide getBox] $gbox]
  }
  set pbox ""
  foreach iterm [$net getITerms] {
    set pbox [box_union [$iterm getBBox] $pbox]
  }
  foreach bterm [$net getBTerms] {
    set pbox [box_union [$bterm getBBox] $pbox]
  }
  if {$gbox eq ""} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
    continue
  }
  lassign $gbox gx0 gy0 gx1 gy1
  lassign $pbox px0 py0 px1 py1
  set excess [expr {(($gx1 - $gx0) + ($gy1 - $gy0) - ($px1 - $px0) - ($py1 - $py0)) / double($dbu)}]
  lappend spans [list [$net getName] $excess]
}
set spans [lsort -real -decreasing -index 1 $spans]
set over100 0
set over300 0
foreach item $spans {
  if {[lindex $item 1] > 100} { incr over100 }
  if {[lindex $item 1] > 300} { incr over300 }
}
puts "eco: guide excess over 100 um on $over100 and over 300 um on $over300 of [llength $spans] rerouted nets; $unguided without guides"
foreach item [lrange $spans 0 9] {
  puts [format "eco:   %8.1f um  %s" [lindex $item 1] [lindex $item 0]]
}

eco_report "after repair, the changed nets on placement estimates"

# ROUTED SLEW (round 3 on)
# In trial eco3b (runs/eco_4.rst), a net that the timing repair had made, a buf_4 driving six loads within 88 x 68 um,
# read 41 fF of wire on its placement estimate and 165 fF in the extraction, and 0.807 ns of slew at ss: the global
# router had taken it round a crowded area. From round 3 on, the nets routed again are read on their global routes;
# each one over 90% of the 0.75 ns limit gets its driver sized up within its family (the smallest size of at least
# twice the drive), and the nets of the sized cells are routed again. Only the sized cells move in their legalization.
if {$eco_round >= 3} {
  estimate_parasitics -global_routing
  set resized {}
  foreach net [dict values $touched] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $worst <= 0.675 || [dict exists $resized [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    set best ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      set best_size 0
      foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {[regexp {^(.*)_([0-9]+)$} $name -> f s] && $f eq $family && $s >= 2 * $size
            && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0 && ($best eq "" || $s < $best_size)} {
          set best $name
          set best_size $s
        }
      }
    }
    if {$best eq ""} {
      puts [format "eco: routed slew %.3f ns on %s left alone: no larger %s" $worst [$net getName] $master]
      continue
    }
    dict set resized [$driver getName] [list $master $best]
    puts [format "eco: routed slew %.3f ns on %s: %s from %s to %s" $worst [$net getName] [$driver getName] $master $best]
  }
  if {[dict size $resized]} {
    global_route -start_incremental
    foreach name [dict keys $resized] {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $resized $name] 1]]
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach name [dict keys $resized] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -allow_congestion
  }
  puts "eco: [dict size $resized] drivers sized up for their routed slew"
}

# DIODE NAMES
# The antenna repair names its diodes ANTENNA_<n> from the first free n upwards and does not check the names after
# it, so a gap left by the diodes taken off above made its next diode collide with an existing one and crash
# (segmentation fault in insertDiode). The diodes with the highest numbers take the free numbers, so that the names
# run without a gap. Only names change: the cells, their places and nets stay.
set diode_numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    dict set diode_numbers $number $inst
  }
}
set total [dict size $diode_numbers]
set gaps {}
for {set number 1} {$number <= $total} {incr number} {
  if {![dict exists $diode_numbers $number]} {
    lappend gaps $number
  }
}
set movers {}
foreach number [lsort -integer [dict keys $diode_numbers]] {
  if {$number > $total} {
    lappend movers [dict get $diode_numbers $number]
  }
}
set renamed [expr {min([llength $gaps], [llength $movers])}]
for {set i 0} {$i < $renamed} {incr i} {
  [lindex $movers $i] rename ANTENNA_[lindex $gaps $i]
}
puts "eco: $renamed diodes renamed into [llength $gaps] free numbers"

orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
