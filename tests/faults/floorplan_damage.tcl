read_db $::env(FAULT_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] ../../scripts/scan_trace.tcl]
set fault $::env(FAULT)

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc driven_by_q {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

switch $fault {
  macro_at_edge {
    # Port-ID table pushed against the north core edge
    set inst [find_inst *u_port_table*u_sram]
    set core [$block getCoreArea]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {[$core yMax] - $height}]
    $inst setPlacementStatus FIRM
  }
  macros_overlap {
    # Port-ID table moved onto the FEC delay memory
    set inst [find_inst *u_port_table*u_sram]
    set other [find_inst *u_fec/u_delay*u_sram]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[$other getLocation]
    $inst setPlacementStatus FIRM
  }
  supply_unconnected {
    # One standard cell loses its VPWR connection
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst findITerm VPWR] ne "NULL"} {
        [$inst findITerm VPWR] disconnect
        break
      }
    }
  }
  pins_swapped {
    # rx_data[0] and rx_data[1] exchange places on the east edge
    set first [lindex [[$block findBTerm "rx_data\[0\]"] getBPins] 0]
    set second [lindex [[$block findBTerm "rx_data\[1\]"] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first {*}$second_shape
    odb::dbBox_create $second {*}$first_shape
  }
  pool_not_mirrored {
    set inst [find_inst *g_bank*0*u_sram]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  chain_cut {
    # The scan input of the second flop of chain 0 is left open
    set second [lindex [lindex [trace_chain 0] 0] 1]
    [$second findITerm SCD] disconnect
  }
  chain_ends_on_synchronizer {
    # The core reset synchronizer's first stage is taken out of its chain and put at the end of chain 0
    set stage1 [find_inst *core_reset*stage1*]
    set scan_input [[$stage1 findITerm SCD] getNet]
    foreach iterm [driven_by_q $stage1] {
      $iterm connect $scan_input
    }
    set buffer [find_inst scan_out_buffer_0]
    set last_net [[$buffer findITerm A] getNet]
    [$stage1 findITerm SCD] connect $last_net
    [$buffer findITerm A] connect [[$stage1 findITerm Q] getNet]
  }
  scan_enable_tied {
    # The tenth flop of chain 1 has its scan enable tied low, so it captures instead of shifting
    set flop [lindex [lindex [trace_chain 1] 0] 9]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_tie]
    set low [odb::dbNet_create $block fault_low]
    [$tie findITerm LO] connect $low
    [$flop findITerm SCE] disconnect
    [$flop findITerm SCE] connect $low
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
  }
  sram_read_open {
    # Pool bank 2 has its read data pins left open, so no path starts there
    set inst [find_inst *g_bank*2*u_sram]
    foreach iterm [$inst getITerms] {
      if {[string match dout1* [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }
  chain_short {
    # Chain 6 starts at its 400th flop, so 399 flops leave the chains and chain 6 is far below the mean
    lassign [trace_chain 6] members
    set scan_input [[[lindex $members 0] findITerm SCD] getNet]
    [[lindex $members 0] findITerm SCD] disconnect
    [[lindex $members 399] findITerm SCD] connect $scan_input
  }
  lockup_missing {
    # The lock-up latch of chain 7 is bypassed: the clk_cfg flop takes the clk_core flop's Q directly
    set latch [find_inst scan_lockup_7]
    set capture_net [[$latch findITerm Q] getNet]
    set launch_net [[$latch findITerm D] getNet]
    foreach iterm [$capture_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm connect $launch_net
      }
    }
    odb::dbInst_destroy $latch
  }
  lockup_wrong_clock {
    # The lock-up latch of chain 7 is clocked from the capturing clk_cfg flop instead of the launching one
    set latch [find_inst scan_lockup_7]
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set capture [$iterm getInst]
      }
    }
    [$latch findITerm GATE_N] connect [[$capture findITerm CLK] getNet]
  }
  lockup_closed {
    # The lock-up latch of chain 7 never opens, so nothing passes into the clk_cfg part
    set latch [find_inst scan_lockup_7]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_tie]
    set high [odb::dbNet_create $block fault_high]
    [$tie findITerm HI] connect $high
    [$latch findITerm GATE_N] connect $high
    $tie setLocation {*}[$latch getLocation]
    $tie setPlacementStatus PLACED
  }
  cells_removed {
    # Half of the standard cells of the floorplan are removed, so utilization drops
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(FAULT_OUT)
puts "fault $fault written to $::env(FAULT_OUT)"
