# BEFORE THE CLOCK TREE
source $::env(PROJECT_DIR)/flow/padding.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
::sram_clock_detach
