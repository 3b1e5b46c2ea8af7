# AFTER THE CLOCK TREE
# Register clock pins off the tree's inner nets, port buffers, SRAM clock branches and the balance of clock-gate
# branches, SRAM clock pins and the two clocks (flow/clock_tree.tcl), then timing repair.
set ::clock_tree_built 1
source $::env(LONGCLAW_SDC)
::clock_stray_sinks
::clock_port_buffers
::sram_clock_attach
::clock_balance

# RESET PORTS IN SHIFT
# With test_mode high a reset port drives the flops' resets directly, and the tester's edge comes with the clock
# (minimum input delay 0). Removal at ss missed by 0.61 ns and hold by 0.22 ns on the bare path (runs/layout_1.rst),
# so a delay cell follows each reset port's buffer. In func the port reaches only the synchronizer's first stage,
# within the 6.43 ns bound of the func constraints.
foreach port {rst_core_n rst_cfg_n} {
  set port_net [[ord::get_db_block] findNet $port]
  set buffer_net [[lindex [$port_net getITerms] 0] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set buffer_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  insert_buffer -net [sta::find_net [$buffer_net getName]] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -buffer_name ${port}_shift_delay
  puts "post_cts: delay cell on [$buffer_net getName] behind $port"
}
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
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
