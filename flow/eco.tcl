# ECO ON THE ROUTED LAYOUT
# Slew, capacitance and timing repair with the sign-off run's extracted parasitics, then an incremental global and
# detailed route of the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl

# PARASITICS
# The sign-off run's extraction: maximum RC at the slow corner, minimum at the fast one.
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken off, so that the router joins the pins again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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

# ROUTE AND FILL
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb

# No antenna round here: after 2,016 diodes the second detailed route stopped on congested guides (DRT-0352).
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
