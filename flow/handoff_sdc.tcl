# LIBRARIES AND LAYOUT
# All three corners in one session, so that at_mean_arrival picks the one register nearest the mean at every corner.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_CELL_LIB_$corner)
  foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

source [file join [file dirname [info script]] handoff_parasitics.tcl]
foreach corner $corners {
  read_extraction $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Chip integration reads this copy without the sign-off helper: every port list and budget as the session holds
# it, and each reference pin of at_mean_arrival by name.
write_sdc -no_timestamp $::env(HANDOFF_OUT)
