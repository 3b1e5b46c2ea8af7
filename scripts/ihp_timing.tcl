# LIBRARIES AND NETLIST
read_liberty $::env(IHP_CELL_LIB)
foreach lib $::env(IHP_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(IHP_NETLIST)
link_design longclaw_gtc

# CONSTRAINTS
# Ideal clocks and no wires: the figures are those of the netlist before any layout, whose resets and enables are
# still unbuffered.
read_sdc $::env(IHP_SDC)

# SETUP
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set from_reset [llength [lsearch -all [lmap path $failing { get_full_name [get_property $path startpoint] }] u_*_reset/*]]
puts "ihp_timing: [llength $failing] endpoints with negative setup slack, $from_reset of them from a reset synchronizer"
foreach group {clk_core clk_cfg asynchronous} {
  set worst [find_timing_paths -path_delay max -path_group $group]
  puts [format "ihp_timing: %s worst slack %.3f ns" $group [sta::time_sta_ui [$worst slack]]]
}
report_tns -digits 3
foreach group {clk_core clk_cfg asynchronous} {
  report_checks -path_delay max -path_group $group -format full -digits 3
}

# Worst core endpoint whose worst path starts elsewhere than at the reset synchronizer, whose unbuffered output hides
# the rest
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 20000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string match u_core_reset/* $start]} continue
  puts [format "ihp_timing: clk_core worst slack %.3f ns from %s to %s, away from the reset synchronizer" \
    [sta::time_sta_ui [$path slack]] $start [get_full_name [get_property $path endpoint]]]
  break
}
