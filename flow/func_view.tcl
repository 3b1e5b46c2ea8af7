# Func-mode timing of a placed database as sign-off sees it: scan_en held at 0, the slow corner, placement
# parasitics, after the flow's own repair_design when FUNC_VIEW_REPAIR is 1. Failing endpoints are counted by unit.
set project [file dirname [file dirname [file normalize [info script]]]]
set results [file dirname $::env(FUNC_VIEW_ODB)]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FUNC_VIEW_MACROS)/*.lib] {
  read_liberty $lib
}
read_db $::env(FUNC_VIEW_ODB)
read_sdc $results/2_floorplan.sdc
source $project/flow/wire_rc.tcl
estimate_parasitics -placement
if {$::env(FUNC_VIEW_REPAIR)} {
  repair_design -cap_margin 20 -slew_margin 30 -match_cell_footprint
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
report_tns
report_wns

# FAILING ENDPOINTS BY UNIT
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
puts "failing endpoints: [llength $paths]"
set units {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set parts [split $pin /]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  }
  regsub {\[[0-9]+\]} $unit {[*]} unit
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack $pin]
  }
  lassign [dict get $units $unit] count worst worst_pin
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list [expr {$count + 1}] $worst $worst_pin]
}
dict for {unit figures} $units {
  puts [format "unit %-48s %5d %8.3f %s" $unit {*}$figures]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
