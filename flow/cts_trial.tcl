# Clock tree trial on the placed database: the tree with the arguments in CTS_TRIAL_ARGS and the additions of
# flow/clock_tree.tcl (CTS_TRIAL_SRAM: arguments of ::sram_clock_attach, may be empty), then timing with placement
# parasitics and each clock's register latencies. No repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/padding.tcl
::sram_clock_detach
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_TRIAL_ARGS)
set ::clock_tree_built 1
source $::env(LONGCLAW_SDC)
::clock_stray_sinks
::clock_port_buffers
::sram_clock_attach {*}$::env(CTS_TRIAL_SRAM)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$::env(CTS_TRIAL_BALANCE)} { ::clock_balance }
detailed_placement
source $::env(LONGCLAW_SDC)
estimate_parasitics -placement
puts "TRIAL $::env(CTS_TRIAL_ARGS) balance $::env(CTS_TRIAL_BALANCE) sram $::env(CTS_TRIAL_SRAM)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  dict for {key value} [::clock_group_means $corner] {
    puts [format "MEAN %s %s %-55s %.3f (%d)" $corner {*}$key {*}$value]
  }
}
foreach {clock data} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $data {
      if {[dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
    }
    set values [lsort -real $values]
    set n [llength $values]
    puts [format "LATENCY %s %s sinks %d min %.3f p5 %.3f median %.3f p95 %.3f max %.3f ns" $clock $corner $n \
      [expr {[lindex $values 0]*1e9}] [expr {[lindex $values [expr {$n/20}]]*1e9}] [expr {[lindex $values [expr {$n/2}]]*1e9}] \
      [expr {[lindex $values [expr {$n*19/20}]]*1e9}] [expr {[lindex $values end]*1e9}]]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout slew} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {fanout slew} -digits 3
if {[info exists ::env(CTS_TRIAL_DB)]} { orfs_write_db $::env(CTS_TRIAL_DB) }
