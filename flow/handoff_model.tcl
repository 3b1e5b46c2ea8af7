# LIBRARIES AND LAYOUT
# One corner a session: with several loaded, every corner's model gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_CELL_LIB)
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)

source [file join [file dirname [info script]] handoff_parasitics.tcl]
read_extraction $corner $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The clock ports get no driving cell, because write_timing_model would add its delay to every arc of the model.
set clock_ports {clk_core clk_cfg}
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set ports [lmap port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $::clock_ports} continue
    set port
  }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name longclaw_gtc_$corner -cell_name longclaw_gtc $::env(HANDOFF_LIB)
