# SCAN CHAIN TRACE
# A chain runs from scan_in[i] to scan_out[i] through the scan input (SCD) and Q of each flop. Buffers and inverters
# that repair put between them are followed, and so is the lock-up latch where a chain passes into another clock.
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_lockup {inst} {
  return [string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]
}

# Scan inputs and the named port reached from a net through buffers, inverters and lock-up latches, each with its
# inversion count and the latches passed
proc chain_sinks {net port} {
  set found {}
  set nets [list [list $net 0 {}]]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions latches
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          lappend found [list $bterm $inversions $latches]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list $inst $inversions $latches]
        } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
          set inverting [string match *inv* [[$inst getMaster] getName]]
          lappend next [list [output_net $inst] [expr {$inversions + $inverting}] $latches]
        } elseif {[is_lockup $inst] && $pin eq "D" && [output_net $inst] ne "NULL"} {
          lappend next [list [output_net $inst] $inversions [concat $latches [list $inst]]]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Returns {flops inversions problem lockups}; problem is empty for a whole chain, and each lockup is {latch index},
# the latch sitting before flop number index
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} 0 "chain $chain has no scan_in port net" {}]
  }
  set net [$bterm getNet]
  set members {}
  set lockups {}
  set seen {}
  set inversions 0
  while {1} {
    set sinks [chain_sinks $net $port]
    if {[llength $sinks] != 1} {
      return [list $members $inversions "chain $chain after [llength $members] flops reaches [llength $sinks] scan inputs or ports, expected one" $lockups]
    }
    lassign [lindex $sinks 0] sink parity latches
    incr inversions $parity
    foreach latch $latches {
      lappend lockups [list $latch [llength $members]]
    }
    if {[string match *dbBTerm* $sink]} {
      if {[llength $members] == 0} {
        return [list {} $inversions "chain $chain joins scan_in to $port with no flop" $lockups]
      }
      return [list $members $inversions "" $lockups]
    }
    if {[dict exists $seen $sink]} {
      return [list $members $inversions "chain $chain reaches [$sink getName] a second time" $lockups]
    }
    dict set seen $sink 1
    lappend members $sink
    set net [[$sink findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $members $inversions "chain $chain stops at [$sink getName], whose Q is unconnected" $lockups]
    }
  }
}

# The clock port that a clock pin leads back to, through buffers, inverters and clock gates
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm GATE_N] }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# True once any scan_in port reaches a scan input
proc is_stitched {} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [chain_sinks [$bterm getNet] ""]] > 0} {
      return 1
    }
  }
  return 0
}
