# ECO ROUTING
# Detailed route of the nets that the repair changed, an antenna round, fill and the supply checks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl
set_thread_count $::env(NUM_CORES)

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted long nets can break the ratio again. Up to three rounds, as after the base flow's detailed route: one
# round left a met1 ratio of 610 on layout 3's ECO. The session has not set -allow_congestion on the global router,
# so the diodes' guides carry no congestion mark, which detailed_route refuses (DRT-0352).
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_routed.log
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

# FILL AND SUPPLIES
# Repair buffers and diodes get their supply nets here, and the grid check names any cell that sits off the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
