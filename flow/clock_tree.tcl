# CLOCK TREE ADDITIONS
# Procedures used around clock tree synthesis (flow/cts_pre.tcl, flow/post_cts.tcl, flow/cts_trial.tcl).

# SRAM CLOCK PINS ON THE REGISTER TREE
# The tree builder puts SRAM clock pins and clock gates on a tree of their own, balanced only coarsely against the
# registers. The SRAM clock pins are taken off the clock net before the tree; afterwards each gets a buffer of its own
# beside the pin, fed from the input net of the register-tree leaf buffer nearest to it, so that an SRAM is clocked
# like the flops around it.

proc ::sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      # A clock pin on a clock port's net; an unused port's pin is tied and stays.
      if {[regexp {^clk[01]$} $name] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc ::sram_clock_detach {} {
  set ::sram_clock_saved {}
  foreach iterm [::sram_clock_pins] {
    set net [$iterm getNet]
    lappend ::sram_clock_saved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "sram_clock: [llength $::sram_clock_saved] SRAM clock pins taken off their nets before the tree"
  if {[llength $::sram_clock_saved] == 0} {
    error "sram_clock: no SRAM clock pin found"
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

# Leaf buffers of the tree below a net: clock buffers whose output reaches a register clock pin directly.
proc ::clock_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[::is_clock_buffer $master]} {
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {![::is_clock_gate $master] && ![$master isBlock]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL" && [::is_clock_buffer [[$driver getInst] getMaster]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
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

proc ::sram_clock_attach {} {
  set block [ord::get_db_block]
  set index 0
  foreach saved $::sram_clock_saved {
    lassign $saved inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [::center [$iterm getBBox]] px py
    set best ""
    set best_distance 1e18
    foreach leaf [::clock_leaf_buffers [$block findNet $net_name]] {
      lassign [::center [$leaf getBBox]] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "sram_clock: no leaf buffer below $net_name for $inst_name/$pin_name"
    }
    # the leaf buffer's input net feeds the SRAM's own buffer
    set parent ""
    foreach it [$best getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set parent [$it getNet] }
    }
    $iterm connect $parent
    set pin [::sta_pin $iterm]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [::sta_net $parent] -load_pins [list $pin] \
      -location [::core_point $px $py] -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    puts [format "sram_clock: %s/%s buffered from %s (leaf %s %.0f um away)" $inst_name $pin_name [$parent getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
    incr index
  }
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
# The group of a register clock pin: the clock gate above it, else the clock's free tree.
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
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set key [list $clock [::clock_group_of $iterm]]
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
# in front of its root, until every group's mean latency at the slow corner is within 0.1 ns of the latest group of
# either clock as the tree builder left it: the two clocks are related (clk_cfg is timed against clk_core both ways), so their trees are balanced
# against each other too.
proc ::clock_balance {{step_cell sky130_fd_sc_hd__clkbuf_2} {rounds 10}} {
  set block [ord::get_db_block]
  set count 0
  set step 0.25
  set previous {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [::clock_group_means slow]
    # The target is the latest group before any buffer is added, and stays: buffers load the nets above them, so
    # a target taken again each round would creep upward.
    if {$round == 0} {
      set target 0.0
      dict for {key value} $means { set target [expr {max($target, [lindex $value 0])}] }
    }
    # measured delay per buffer from the last round
    set gained {}
    dict for {key inserted} $previous {
      if {$inserted > 0 && [dict exists $means $key] && [dict exists $::clock_balance_before $key]} {
        lappend gained [expr {([lindex [dict get $means $key] 0] - [dict get $::clock_balance_before $key]) / $inserted}]
      }
    }
    if {[llength $gained] > 0} {
      set sum 0.0
      foreach g $gained { set sum [expr {$sum + $g}] }
      set step [expr {max(0.05, $sum / [llength $gained])}]
    }
    set ::clock_balance_before {}
    set previous {}
    set inserted_round 0
    dict for {key value} $means {
      lassign $key clock group
      lassign $value mean sinks
      dict set ::clock_balance_before $key $mean
      set deficit [expr {$target - $mean}]
      puts [format "clock_balance: round %d %s %-55s %5d sinks mean %.3f ns, %.3f ns behind" $round $clock $group $sinks $mean $deficit]
      if {$deficit <= 0.1} continue
      # insertion point: the clock gate's CLK pin, or the input of the free tree's root
      if {$group ne "free"} {
        set pin_iterm [[$block findInst $group] findITerm CLK]
      } elseif {[$block findInst clkbuf_regs_0_$clock] ne "NULL"} {
        set pin_iterm [[$block findInst clkbuf_regs_0_$clock] findITerm A]
      } else {
        # the port buffer: the one load of the port's net
        set pin_iterm [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
      }
      set k [expr {max(1, int($deficit / $step))}]
      if {$round == 0} { set k [expr {max(1, $k / 2)}] }
      lassign [::center [[$pin_iterm getInst] getBBox]] x y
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
