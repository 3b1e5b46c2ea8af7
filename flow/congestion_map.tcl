set grid_file $::env(CONGESTION_OUT).csv
set summary_file $::env(CONGESTION_OUT).txt
file delete -force $grid_file $summary_file

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GLOBAL ROUTE
# The global-routed database keeps the router's congestion map (capacity and usage per gcell and layer), so it is
# read as written. A database from an earlier stage has no map and is routed here with the flow's settings.
if {[$block getGCellGrid] eq "NULL"} {
  if {![info exists ::env(PROJECT_DIR)]} {
    set ::env(PROJECT_DIR) [file dirname [file dirname [file normalize [info script]]]]
  }
  source $::env(PROJECT_DIR)/flow/route_setup.tcl
  set_thread_count 4
  global_route -allow_congestion -congestion_iterations 30 -verbose
  set source "from a global route run here"
} else {
  set source "as stored by the flow's global route"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global-routing grid in $::env(CONGESTION_ODB)"
}

# GCELL GRID
set micron [expr {double([$block getDbUnitsPerMicron])}]
set columns [$grid getGridX]
set rows [$grid getGridY]
set gcells [expr {[llength $columns] * [llength $rows]}]
if {$gcells == 0} {
  error "the global-routing grid of $::env(CONGESTION_ODB) is empty"
}

set layers {}
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "routing layer $name is not in the technology"
  }
  lappend layers $layer
}

# PER-GCELL GRID
# x_um and y_um are the lower-left corner of the gcell. The router counts the tracks that blockages and the layer
# adjustments take as used, so a gcell under a macro reads as full and only overflow goes above its capacity.
set csv [open $grid_file w]
puts $csv "x_um,y_um,layer,capacity,usage"
foreach layer $layers {
  set name [$layer getName]
  set capacity_total 0.0
  set usage_total 0.0
  set overflow 0.0
  set above_80 0
  set above_100 0
  set i 0
  foreach x $columns {
    set j 0
    foreach y $rows {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      puts $csv [format "%.3f,%.3f,%s,%g,%g" [expr {$x / $micron}] [expr {$y / $micron}] $name $capacity $usage]
      set capacity_total [expr {$capacity_total + $capacity}]
      set usage_total [expr {$usage_total + $usage}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
        incr above_100
      }
      if {$usage > 0.8 * $capacity} {
        incr above_80
      }
      incr j
    }
    incr i
  }
  if {$capacity_total == 0} {
    close $csv
    file delete $grid_file
    error "global-routing capacity of $name is zero in every gcell"
  }
  dict set totals $name [list $capacity_total $usage_total $overflow $above_80 $above_100]
}
close $csv

# SUMMARY
proc microns {box micron} {
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

set lines [list "database $::env(CONGESTION_ODB)" "congestion map $source"]
lappend lines "die [microns [$block getDieArea] $micron] um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines "macro [$inst getName] [microns [$inst getBBox] $micron] um"
  }
}
lappend lines [format "gcells %d x %d, pitch %.3f um" [llength $columns] [llength $rows] \
  [expr {([lindex $columns 1] - [lindex $columns 0]) / $micron}]]
lappend lines "usage counts routed wires and the tracks taken by blockages and layer adjustments"
lappend lines ""
lappend lines [format "%-6s %10s %10s %7s %9s %9s %9s" layer capacity usage usage% overflow ">80%" ">100%"]
dict for {name figures} $totals {
  lassign $figures capacity_total usage_total overflow above_80 above_100
  lappend lines [format "%-6s %10.0f %10.0f %6.1f%% %9.0f %8.2f%% %8.2f%%" $name $capacity_total $usage_total \
    [expr {100.0 * $usage_total / $capacity_total}] $overflow [expr {100.0 * $above_80 / $gcells}] \
    [expr {100.0 * $above_100 / $gcells}]]
}

set summary [open $summary_file w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
