# QUEUE ARRAY RELEASE
# The queue's flops were FIRM for global placement (queue_array.tcl). They are released here so that repair can
# size them and detailed placement can legalise them with the rest.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_reassembly/u_queue/g_group*word*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "queue_release: $released flops released"

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
