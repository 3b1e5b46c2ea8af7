# GLOBAL ROUTING
# In place of the flow's step: its last incremental route after power recovery stops on any overflow, even where
# the first route was allowed to finish with some. A few hundred gcells at the mouths of the pool channels stay one
# or two tracks over, and are left to the detailed router. Timing is repaired on the global routes (below), and
# what is left by ECO on the routed layout's extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/route_setup.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 10 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "global_route: before repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance, setup and hold are repaired before detailed routing, on the global routes' parasitics for the
# nets that the repair leaves alone and on placement estimates for those it changes, as the ECO does on the
# extraction (flow/eco_repair.tcl). With global-route parasitics alone, every move routes its nets again, and
# repair_timing made no move in 12 minutes on layout 17 (424 failing endpoints). The moved and new cells are
# legalized and their nets routed again, and the next pass reads those routes. On layout 17's trial the three passes
# took setup on the global routes from -0.766 to -0.627, -0.576 and -0.479 ns (TNS -95.9 to -35.9 ns) and slew
# misses from 260 to 63, in about 20 minutes; each pass's estimates had read about -0.1 ns. Margins: setup 0.1 ns, as the
# ECO's first round; hold 0.05 ns, since the global routes of layout 16 read -0.036 ns where the extraction of the
# routed layout read +0.008 ns.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate
set_dont_use $::env(DONT_USE_CELLS)
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing -spef_file $grt_spef.spef
  estimate_parasitics -placement
  read_spef -corner slow ${grt_spef}_slow.spef
  read_spef -corner fast ${grt_spef}_fast.spef
  file delete ${grt_spef}_slow.spef ${grt_spef}_fast.spef
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$pass.rpt
  estimate_parasitics -global_routing
  puts "global_route: after repair pass $pass"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_checks -path_delay max -group_path_count 5 -format end

# ANTENNAS
# Layer changes first, then diodes, with a 30% margin on the ratio. The detailed router's loop takes what is left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
