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
# u_reassembly/lost_frames[6]'s RESET_B, with no changed cell within 14 um. A route that stopped so leaves its partial
# wires in the database (routed again in the same session, the same round kept 5,967 shorts and spacing errors through
# 64 iterations), so the stage is run again from the repair's database instead: the pin's net is added to
# 6_eco_unroute.txt and the session ends with exit code 3, and the next session takes off the wires of every net in
# that file, so that the router computes their pins' access and joins them again on their global-route guides. The
# Makefile runs the stage up to eight times and clears the file before the first.
set block [ord::get_db_block]
set unroute_file $::env(RESULTS_DIR)/6_eco_unroute.txt
set unrouted {}
if {[file exists $unroute_file]} {
  set stream [open $unroute_file]
  set unrouted [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $unrouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name, named in $unroute_file"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires of $name taken off before routing (DRT-1231 in an earlier attempt)"
}
proc eco_detailed_route {route_args} {
  global block unroute_file unrouted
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
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: DRT-1231 on $pin, which has no net"
  }
  set name [[$iterm getNet] getName]
  if {[lsearch -exact $unrouted $name] >= 0} {
    error "eco: DRT-1231 again on $pin, whose net $name was routed afresh"
  }
  set stream [open $unroute_file a]
  puts $stream $name
  close $stream
  puts "eco: route stopped at $pin without an access point; $name added to $unroute_file, the stage runs again"
  exit 3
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
