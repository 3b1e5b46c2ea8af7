# ECO ROUTING
# Detailed route of the nets that the repair changed, an antenna round, fill and the supply checks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/padding.tcl
set_thread_count $::env(NUM_CORES)

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
# The router can stop with DRT-1231 (a pin without an access point) on a cell that the repair did not touch, when it
# rips up that cell's routed net near a changed one: on the release 1.1 run's first round,
# u_reassembly/lost_frames[6]'s RESET_B, with no changed cell within 14 um. The wires of that pin's net are then taken
# off, so that the router computes the pin's access and joins the net again on its global-route guides, and the route
# starts again, up to twelve times.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for pin $pin after DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "eco: DRT-1231 on $pin, which has no routed net to take off"
    }
    set net [$iterm getNet]
    odb::dbWire_destroy [$net getWire]
    puts "eco: route attempt $attempt stopped at $pin without an access point; the wires of [$net getName] taken off"
  }
  error "eco: DRT-1231 still after 12 route attempts"
}
eco_detailed_route $route_args

# ANTENNAS
# Rerouted long nets can break the ratio again. Up to three rounds, as after the base flow's detailed route: one
# round left a met1 ratio of 610 on layout 3's ECO. The session has not set -allow_congestion on the global router,
# so the diodes' guides carry no congestion mark, which detailed_route refuses (DRT-0352).
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_routed.log
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  eco_detailed_route $route_args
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
