# GLOBAL ROUTING
# In place of the flow's step: its last incremental route after power recovery stops on any overflow, even where
# the first route was allowed to finish with some. A few hundred gcells at the mouths of the pool channels stay one
# or two tracks over, and are left to the detailed router. Timing is not repaired here: with global-route
# parasitics the stock repair_design checked about 1,000 nets a minute, and repair_timing took over five minutes
# for its first ten moves. The routed layout is repaired by ECO on extracted parasitics instead.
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

# ANTENNAS
# Layer changes first, then diodes, with a 30% margin on the ratio. The detailed router's loop takes what is left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
