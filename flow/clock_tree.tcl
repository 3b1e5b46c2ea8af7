# CLOCK TREE ADDITIONS
# Procedures used around clock tree synthesis (flow/cts_pre.tcl, flow/post_cts.tcl, flow/cts_trial.tcl).

# SRAM CLOCK PINS ON THE REGISTER TREE
# The tree builder puts SRAM clock pins and clock gates on a tree of their own, balanced only coarsely against the
# registers. Each SRAM clock pin is reached through its port's clock gate in the memory wrapper; those gates are
# placed beside their pins, taken off the clock net before the tree, and get branches of their own afterwards
# (::sram_clock_attach). A pin that still sits on a clock port's net is handled the same way without a gate.

# The clock input that feeds each SRAM clock pin: its gate's CLK pin, or the pin itself.
proc ::sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      # an unused port's pin is tied and stays
      if {![regexp {^clk[01]$} $name] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend found [list $iterm $iterm]
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![::is_clock_gate [[$driver getInst] getMaster]]} continue
      set gate_clock [[$driver getInst] findITerm CLK]
      if {[$gate_clock getNet] ne "NULL" && [llength [[$gate_clock getNet] getBTerms]] > 0} {
        lappend found [list $gate_clock $iterm]
      }
    }
  }
  return $found
}

# A point in the channel just outside a macro's edge, facing one of its pins.
proc ::beside_pin {iterm offset} {
  set box [[$iterm getInst] getBBox]
  lassign [::center [$iterm getBBox]] px py
  set sides [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

proc ::sram_clock_detach {} {
  set ::sram_clock_saved {}
  set moved 0
  foreach pair [::sram_clock_pins] {
    lassign $pair iterm sram_pin
    set inst [$iterm getInst]
    if {$iterm ne $sram_pin} {
      lassign [::beside_pin $sram_pin 4000] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
    set net [$iterm getNet]
    lappend ::sram_clock_saved [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "sram_clock: [llength $::sram_clock_saved] SRAM clock inputs taken off their nets before the tree, $moved gates moved beside their pins"
  if {[llength $::sram_clock_saved] == 0} {
    error "sram_clock: no SRAM clock pin found"
  }
  if {$moved > 0} {
    detailed_placement
  }
}

proc ::sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc ::sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} { error "no timing net for [$net getName]" }
  return $found
}

proc ::is_clock_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_\d+$} [$master getName]]
}

proc ::is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc ::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A location inside the core nearest to a point, in microns, for insert_buffer.
proc ::core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 8000, $x))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 4000, $y))}]
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A chain of buffers from a tap buffer to a load pin: one beside the tap, so that the tap's net sees a short wire,
# then one every spacing microns on the straight line to the load, the last beside it.
proc ::clock_chain {load from to spacing cell prefix} {
  lassign $from fx fy
  lassign $to tx ty
  set distance [expr {abs($tx - $fx) + abs($ty - $fy)}]
  set count [expr {max(1, int(ceil($distance / ($spacing * 1000.0))))}]
  for {set i $count} {$i >= 0} {incr i -1} {
    set x [expr {$fx + ($tx - $fx) * $i / $count}]
    set y [expr {$fy + ($ty - $fy) * $i / $count}]
    insert_buffer -buffer_cell $cell -net [::sta_net [$load getNet]] -load_pins [list [::sta_pin $load]] \
      -location [::core_point $x $y] -buffer_name ${prefix}_$::clock_chain_count -net_name ${prefix}_net_$::clock_chain_count
    incr ::clock_chain_count
    set buffer [[[$load getNet] getFirstOutput] getInst]
    set load [$buffer findITerm A]
  }
}
set ::clock_chain_count 0

# Buffers of a clock's register tree, each with its output's late arrival at the slow corner. Buffers that lead
# only to clock gates or to nothing are left out.
proc ::clock_tree_buffers {clock} {
  set parent {}
  set live {}
  set nets [list [list [[[ord::get_db_block] findBTerm $clock] getNet] ""]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[::is_clock_buffer $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        dict set parent $inst $driver
        lappend nets [list [$output getNet] $inst]
      } elseif {![::is_clock_gate $master] && ![$master isBlock] && $driver ne ""} {
        for {set up $driver} {$up ne "" && ![dict exists $live $up]} {set up [dict get $parent $up]} {
          dict set live $up 1
        }
      }
    }
  }
  set found {}
  foreach inst [dict keys $live] {
    lappend found [list $inst [get_property [::sta_pin [$inst findITerm X]] arrival_max_rise]]
  }
  return $found
}

# SRAM clock branches
# Each SRAM clock pin gets a chain of buffers sized for its distance, tapped from the register tree's buffer whose
# arrival plus the chain's estimated delay comes closest to the register mean less a lead. The lead is kept because
# an early SRAM clock helps the half-cycle read path and the hold at the SRAM's own inputs, and costs only the setup
# at those inputs, which has more than 9 ns. The estimate misses by up to 0.4 ns, so the taps aim a margin earlier
# still, and ::clock_balance delays the early pins to the lead.
proc ::sram_clock_attach {{lead 0.3} {margin 0.3} {spacing 600} {stage 0.42} {cell sky130_fd_sc_hd__clkbuf_16} {gate 0.25}} {
  set block [ord::get_db_block]
  set ::sram_clock_lead $lead
  estimate_parasitics -placement
  set means [::clock_group_means slow]
  # arrivals read as properties need the timing graph built first
  report_worst_slack -max -digits 3
  set taps {}
  set branches {}
  foreach saved $::sram_clock_saved {
    lassign $saved inst_name pin_name net_name
    if {![dict exists $taps $net_name]} {
      dict set taps $net_name [::clock_tree_buffers $net_name]
    }
    set target [expr {[lindex [dict get $means [list $net_name free]] 0] - $lead - $margin}]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    # a branch that ends at a port's clock gate ends the gate's delay earlier
    if {[::is_clock_gate [[$iterm getInst] getMaster]]} {
      set target [expr {$target - $gate}]
    }
    lassign [::center [$iterm getBBox]] px py
    set best ""
    set best_error 1e9
    foreach tap [dict get $taps $net_name] {
      lassign $tap buffer arrival
      lassign [::center [$buffer getBBox]] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      set stages [expr {max(1, int(ceil($distance / ($spacing * 1000.0)))) + 1}]
      set error [expr {abs($arrival + $stages * $stage - $target)}]
      if {$error < $best_error} {
        set best $buffer
        set best_error $error
        set best_stages $stages
        set best_distance [expr {$distance / 1000.0}]
      }
    }
    if {$best eq ""} {
      error "sram_clock: no tree buffer below $net_name for $inst_name/$pin_name"
    }
    lappend branches [list $iterm $best $px $py]
    puts [format "sram_clock: %s/%s from %s, %d buffers over %.0f um, estimated %.2f ns from the target" $inst_name \
      $pin_name [$best getName] $best_stages $best_distance $best_error]
  }

  # The pins are connected first and the parasitics estimated again: a pin connected in the database after the
  # estimate stops the next insert_buffer (EST-0104).
  foreach branch $branches {
    lassign $branch iterm buffer
    $iterm connect [[$buffer findITerm X] getNet]
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch iterm buffer px py
    ::clock_chain $iterm [::center [$buffer getBBox]] [list $px $py] $spacing $cell clkbuf_sram
  }
}

# STRAY SINKS
# The tree builder leaves a few register clock pins on inner nets of the tree, which also drive buffers of the next
# level over hundreds of microns (u_fec/write_pointer[0]: 387 ps of slew at tt on layout 1). Each such pin is moved to
# the output net of the nearest buffer on its net, one level down, where the registers around it are clocked.
proc ::clock_stray_sinks {} {
  set moved 0
  foreach clock {clk_core clk_cfg} {
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      set buffers {}
      set strays {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[::is_clock_buffer $master] && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        } elseif {![::is_clock_gate $master] && ![$master isBlock]} {
          lappend strays $load
        }
      }
      if {[llength $buffers] == 0} continue
      foreach stray $strays {
        lassign [::center [[$stray getInst] getBBox]] sx sy
        set best ""
        set best_distance 1e18
        foreach buffer $buffers {
          lassign [::center [$buffer getBBox]] bx by
          set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
          if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
          }
        }
        $stray disconnect
        $stray connect [[$best findITerm X] getNet]
        puts [format "clock_stray: %s moved from %s to %s (%.0f um)" [[$stray getInst] getName] [$net getName] \
          [[[$best findITerm X] getNet] getName] [expr {$best_distance / 1000.0}]]
        incr moved
      }
    }
  }
  puts "clock_stray: $moved register clock pins moved off inner nets of the tree"

  # pins connected in the database after an estimate stop the next insert_buffer (EST-0104)
  estimate_parasitics -placement
}

# CLOCK PORT BUFFERS
# A strong buffer beside each clock port, so that the port's driver sees a short wire.
proc ::clock_port_buffers {} {
  set block [ord::get_db_block]
  foreach clock {clk_core clk_cfg} {
    set bterm [$block findBTerm $clock]
    set net [$bterm getNet]
    set loads {}
    foreach it [$net getITerms] { lappend loads [::sta_pin $it] }
    lassign [::center [$bterm getBBox]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [::sta_net $net] -load_pins $loads \
      -location [::core_point $x $y] -buffer_name clkbuf_port_$clock -net_name ${clock}_port
    puts "clock_port: $clock buffered at its port ([llength $loads] loads)"
  }
}

# BALANCE
# The group of a register clock pin: the clock gate above it, else the clock's free tree. Each SRAM clock pin is a
# group of its own, named after the pin.
proc ::clock_group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[::is_clock_gate [$inst getMaster]]} { return [$inst getName] }
    set input ""
    foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set input $it } }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return free
}

# {clock {group mean}} at one corner
proc ::clock_group_means {corner} {
  set sums {}
  dict for {clock data} [::clock_arrival::latencies] {
    dict for {pin corners} $data {
      if {![dict exists $corners $corner]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set key [list $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } else {
        set key [list $clock [::clock_group_of $iterm]]
      }
      dict lappend sums $key [dict get $corners $corner]
    }
  }
  set means {}
  dict for {key values} $sums {
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    dict set means $key [list [expr {$sum / [llength $values] * 1e9}] [llength $values]]
  }
  return $means
}

# Delay each clock gate's branch, by buffers in front of the gate, and each clock's free register tree, by buffers
# in front of its root, until every group's mean latency at the slow corner is within 0.1 ns of the clk_core free
# registers' mean as the tree builder left it, and each SRAM clock pin to within 0.1 ns of that mean less the lead of
# ::sram_clock_attach. The two clocks are related (clk_cfg is timed against clk_core both ways), so clk_cfg is
# brought to the same latency. A group later than its target is reported and left.
proc ::clock_balance {{step_cell sky130_fd_sc_hd__clkbuf_2} {rounds 10}} {
  set block [ord::get_db_block]
  set count 0
  set step 0.25
  set previous {}
  for {set round 0} {$round < $rounds} {incr round} {
    # Each round is measured on legal placement: the buffers of one chain are stacked where they were inserted, and
    # spreading them later put clk_cfg 0.4 ns behind its balance.
    if {$round > 0} { detailed_placement }
    estimate_parasitics -placement
    set means [::clock_group_means slow]
    # The target is taken before any buffer is added, and stays: buffers load the nets above them, so a target
    # taken again each round would creep upward.
    if {$round == 0} {
      set target [lindex [dict get $means {clk_core free}] 0]
    }
    # measured delay per buffer from the last round, for each group and on average
    set gained {}
    set sum 0.0
    dict for {key inserted} $previous {
      if {$inserted > 0 && [dict exists $means $key] && [dict exists $::clock_balance_before $key]} {
        set gain [expr {([lindex [dict get $means $key] 0] - [dict get $::clock_balance_before $key]) / $inserted}]
        dict set gained $key [expr {max(0.05, $gain)}]
        set sum [expr {$sum + $gain}]
      }
    }
    if {[dict size $gained] > 0} {
      set step [expr {max(0.05, $sum / [dict size $gained])}]
    }
    set ::clock_balance_before {}
    set previous {}
    set inserted_round 0
    # A clock's free tree is delayed at its root, above its clock gates and SRAM branches, so that delay moves
    # every group of the clock alike. Free trees come first; a clock whose root gets buffers in a round leaves its
    # other groups to the next round, measured with the root's delay in place. Balanced in the same round, the
    # gated groups of clk_cfg got their own chains and the root's as well, and ended 1.4 to 1.7 ns after the target
    # (layout 17's tree, placement estimates at ss).
    set ordered {}
    dict for {key value} $means {
      if {[lindex $key 1] eq "free"} { set ordered [linsert $ordered 0 $key $value] } else { lappend ordered $key $value }
    }
    set root_moved {}
    foreach {key value} $ordered {
      lassign $key clock group
      lassign $value mean sinks
      dict set ::clock_balance_before $key $mean
      set sram [expr {$group ne "free" && [$block findInst $group] eq "NULL"}]
      set deficit [expr {$target - $sram * $::sram_clock_lead - $mean}]
      puts [format "clock_balance: round %d %s %-55s %5d sinks mean %.3f ns, %.3f ns behind" $round $clock $group $sinks $mean $deficit]
      if {$deficit <= 0.1} continue
      if {$group ne "free" && [dict exists $root_moved $clock]} {
        puts "clock_balance: round $round $clock $group waits for its clock's root"
        continue
      }
      if {$group eq "free"} { dict set root_moved $clock 1 }
      # insertion point: the SRAM clock pin, the clock gate's CLK pin, or the input of the free tree's root
      if {$sram} {
        set pin_iterm [[$block findInst [file dirname $group]] findITerm [file tail $group]]
      } elseif {$group ne "free"} {
        set pin_iterm [[$block findInst $group] findITerm CLK]
      } elseif {[$block findInst clkbuf_regs_0_$clock] ne "NULL"} {
        set pin_iterm [[$block findInst clkbuf_regs_0_$clock] findITerm A]
      } else {
        # the port buffer: the one load of the port's net
        set pin_iterm [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
      }
      set k [expr {max(1, int($deficit / ([dict exists $gained $key] ? [dict get $gained $key] : $step)))}]
      if {$round == 0} { set k [expr {max(1, $k / 2)}] }
      lassign [::center [$pin_iterm getBBox]] x y
      for {set i 0} {$i < $k} {incr i} {
        insert_buffer -buffer_cell $step_cell -net [::sta_net [$pin_iterm getNet]] -load_pins [list [::sta_pin $pin_iterm]] \
          -location [::core_point $x $y] -buffer_name clkbuf_balance_$count -net_name clknet_balance_$count
        incr count
      }
      dict set previous $key $k
      incr inserted_round $k
    }
    puts [format "clock_balance: round %d target %.3f ns, %.3f ns a buffer, %d buffers" $round $target $step $inserted_round]
    if {$inserted_round == 0} break
  }
  puts "clock_balance: $count buffers inserted in $round rounds"
}
