# ANTENNA PINS
# A gate pin that the router's diodes did not protect gets a buf_12 beside it, whose input gate area (0.99 um2) takes
# about six times the wire of a mux4 input. The router can join a diode to a long met1 run through met2, and the
# diode then does not count for the met1 ratio (layout 16: 1,437 against 400 after three antenna rounds).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VIOLATIONS
# Nets whose wires the repair took off are not checked here; the round's route repairs them with diodes.
set report $::env(REPORTS_DIR)/6_eco_antenna_pins.log
set violations [check_antennas -report_file $report]
set stream [open $report]
set net_name ""
set pin_name ""
set pins {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
    set net_name $name
    set pin_name ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {[string match "*VIOLATED*" $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      error "eco: violation without a net and pin in $report: $line"
    }
    dict set pins $pin_name $net_name
  }
}
close $stream
if {$violations > 0 && [dict size $pins] == 0} {
  error "eco: check_antennas found violations, but no pin was read from $report"
}
puts "eco: [dict size $pins] gate pins over an antenna ratio"

# BUFFERS
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set count 0
set touched {}
dict for {pin_name net_name} $pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
    error "eco: $pin_name is not a connected input"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$iterm getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [sta::find_net $net_name] -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name eco_antenna_$count -net_name eco_antenna_net_$count
  dict set touched [$net getName] $net
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  puts [format "eco: %s on %s buffered at %.1f %.1f" $pin_name $net_name $x $y]
  incr count
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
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
check_power_grid -net VDD
check_power_grid -net VSS

# ROUTES
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
