# OUTPUT QUEUE ARRAY
# The queue's 192 entries of 34 flops are placed as a register file in the east strip: each entry takes two rows of
# 17 flops, every second entry is followed by an empty row, and bit columns run north to south. The flops fill 29% of
# the array, so that at the target density the placer still finds room there for the read tree and the write buffers
# (at 40% it pushed them out of the array). Left to the placer, the flops gathered by bit (write data and read tree)
# and each entry's gated clock spanned the whole strip, which took 62% of met3 and met4 there at placement
# (runs/layout_16.rst). The flops are FIRM during global placement and released after it (queue_release.tcl).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set entries 192
set bits 34
set columns 17
set pitch_sites 60
set array_x 1585.0
set array_top 1560.0

# ROWS
# Rows are split where macros cut them, so each row height keeps the piece that holds the array.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set array_width [expr {($columns - 1) * $pitch_sites * $site_width + 20 * $site_width}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  if {$row_x <= round($array_x * $micron) && $row_end >= round($array_x * $micron) + $array_width} {
    lappend rows [list $row_y $row_x [$row getSiteCount] [$row getOrient]]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row -1
for {set i 0} {$i < [llength $rows]} {incr i} {
  if {[lindex $rows $i 0] + $row_height <= round($array_top * $micron)} {
    set first_row $i
    break
  }
}
set row_count [expr {5 * $entries / 2}]
if {$first_row < 0 || $first_row + $row_count > [llength $rows]} {
  error "queue_array: the array does not fit below y = $array_top um"
}

# FIXED CELLS
# Taps and end caps are in place by now, and a flop slides right past any of them.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {taken row_y x width} {
  if {![dict exists $taken $row_y]} { return $x }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $taken $row_y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  return $x
}

# PLACEMENT
set pitch [expr {$pitch_sites * $site_width}]
set placed 0
for {set entry 0} {$entry < $entries} {incr entry} {
  set group [expr {$entry / 16}]
  set column_index [expr {$entry % 16}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set name [format {u_reassembly/u_queue/g_group\[%d\].g_entry\[%d\].word\[%d\]$_DFF_P_} $group $column_index $bit]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "queue_array: no flop $name"
    }
    set row_index [expr {$first_row + 5 * ($entry / 2) + 2 * ($entry % 2) + $bit / $columns}]
    lassign [lindex $rows $row_index] row_y row_x site_count orient
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + round(($array_x * $micron - $row_x) / $site_width) * $site_width + ($bit % $columns) * $pitch}]
    set x [free_x $taken $row_y $x $width]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    incr placed
  }
}
puts [format "queue_array: %d flops in %d rows from y = %.2f um down, x = %.2f to %.2f um" $placed $row_count \
  [expr {([lindex $rows $first_row 0] + $row_height) / double($micron)}] $array_x \
  [expr {$array_x + ($columns - 1) * $pitch / double($micron) + 9.66}]]
