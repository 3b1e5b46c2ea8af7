# AFTER THE CLOCK TREE
# Port buffers, SRAM clock pins on the register tree and the balance of clock-gate branches and of the two clocks
# (flow/clock_tree.tcl), then timing repair.
set ::clock_tree_built 1
source $::env(LONGCLAW_SDC)
::clock_port_buffers
::sram_clock_attach
::clock_balance
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
source $::env(LONGCLAW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
