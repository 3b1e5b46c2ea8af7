# ECO ON THE ROUTED LAYOUT
# Slew, capacitance and timing repair with the sign-off run's extracted parasitics, legalization of the new and
# resized cells, and an incremental global route of the nets that changed. flow/eco_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl
set_thread_count $::env(NUM_CORES)

# PARASITICS
# The sign-off run's extraction: maximum RC at the slow corner, minimum at the fast one.
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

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

# REPAIR
# The platform's barred cells are set again here, because only the flow's own stage scripts set them. Without them
# repair_timing sized a buffer up to a probe cell, whose VPWR is a met5 shape that no rail reaches (PSM-0069).
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose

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

# Wires of every net on a new, moved or resized cell, or on a pin that changed nets, are taken off, so that the
# router joins the pins again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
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

puts "eco: after repair, estimated on the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
