# AFTER THE CLOCK TREE
# Register clock pins off the tree's inner nets, port buffers, SRAM clock branches and the balance of clock-gate
# branches, SRAM clock pins and the two clocks (flow/clock_tree.tcl), then timing repair.
set ::clock_tree_built 1
source $::env(LONGCLAW_SDC)
::clock_stray_sinks
::clock_port_buffers
::sram_clock_attach
::clock_balance
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
source $::env(LONGCLAW_SDC)

# Shift paths get hold repair only with scan_en free. Its setup budget against clk_cfg would then bind the clk_core
# clock gates, in a mode that does not exist: shift runs at 50 ns and is timed by the shift constraints.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
